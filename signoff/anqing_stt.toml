# Top sign-off configuration
include = "signoff/anqing_stt.limits.toml"
design = "designs/anqing_stt.json"

# The partition's routed views; an early run points at the placed partition's
[vars]
part_views = "build/stt_part"

[files]
synth = "build/anqing_stt/synth.v"
def = "build/anqing_stt/final.def"
gds = "build/anqing_stt/final.gds"

# Clock, reset, scan and shift-mode ports take the budget table of the
# constraints, which gives every port a 400 ps outside share in func
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[mode]]
name = "func"
sdc = ["sdc/anqing_stt_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/anqing_stt_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.v"]

[[macro]]
name = "stt_part"
lef = "build/stt_part/stt_part.lef"
gds = "build/stt_part/final.gds"
lib = { slow = "$part_views/stt_part_slow.lib", typical = "$part_views/stt_part_typical.lib", fast = "$part_views/stt_part_fast.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after the first global placement"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fab_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through its own two-stage synchronizer"
