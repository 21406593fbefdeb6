# Partition sign-off configuration, ECO revision
include = "signoff/stt_part.limits.toml"
design = "designs/stt_part-eco.json"

# The ECO changes the routed base netlist in place, with no new synthesis, so
# its final netlist also stands as the synthesized one
[files]
synth = "build/stt_part-eco/final.v"
def = "build/stt_part-eco/final.def"
gds = "build/stt_part-eco/final.gds"

# The base database is read through its DEF, because the router's own database
# format is newer than the one that sign-off reads
[frozen]
start = "build/stt_part/final.def"
keep = ["pins", "outline", "clock_tree"]
reason = "the ECO is taken after netlist freeze on the routed base partition; the top's floorplan and abstract rely on the pins and outline, and the ECO adds no flop, so the clock tree keeps its cells, places and sinks"

# Cells that the ECO may add or move in the partition
# The grouping loop's slack has no figure here. The final stage of the layout
# flow reports it at the slow corner after routing, beside the base's 150 ps.
[[goal]]
figure = "eco_changed_cells"
value = "cells_added + cells_moved"
max = 300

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
