# Partition sign-off configuration
include = "signoff/stt_part.limits.toml"
design = "designs/stt_part.json"

[files]
synth = "build/stt_part/synth.v"
def = "build/stt_part/final.def"
gds = "build/stt_part/final.gds"

# Spine, clock and reset ports take the budget table of the constraints, whose
# inside share is the same 60% of the period as the lane ports'
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Lane ports: the SM's 400 ps plus the top's port buffer, strip and clock
# offset, with margin, as the budget table of the constraints gives them
[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.49]
output_ns = [0.0, 0.42]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "grp_*"
modes = ["func"]
input_ns = [0.0, 0.49]
output_ns = [0.0, 0.42]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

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

# Test mode input, read only at the top
[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the test mode input is kept at the partition's pins for the top level and drives no logic in the partition"
