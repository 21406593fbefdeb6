# Partition sign-off configuration
include = "signoff/stt_part.limits.toml"
design = "designs/stt_part.json"

[files]
synth = "build/stt_part/synth.v"
def = "build/stt_part/final.def"
gds = "build/stt_part/final.gds"

[[mode]]
name = "func"
sdc = ["sdc/stt_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/stt_part_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after the first global placement"
