# anqing_stt hold closure on the routed layout

source flow/common/setup.tcl
source flow/anqing_stt/stage.tcl
set ::clock_tree_built 1
open_stage_modes 8_route $repair_corners
set_routing_layers -signal $signal_layers -clock $clock_layers
run_hook rc_estimates
unset_dont_use $hold_cells

# Time the extracted wires as sign-off does
# The layout tool's own estimate of sign-off counts crosstalk, which sign-off
# leaves out, so it reads hold at the AXI4 and scan inputs tens of picoseconds
# worse and finds no room for hold buffers within its setup estimate (run T13).
time_extracted $build_dir/9_eco_before.spef
run_hook plain_timing
report_scenes 9_eco_before

# Mend hold and keep setup, routing again after each round
run_hook routed_hold

# Route the nets that the checker still marks once more
reroute_marked_nets $build_dir/reports/9_eco_check.rpt $build_dir/reports/9_eco_drc.rpt

global_connect
check_placement
check_stage
save_stage 9_eco

# Time the result in every scene as sign-off does
time_extracted $build_dir/9_eco.spef
run_hook plain_timing
report_top_stage 9_eco
report_scenes 9_eco
report_top_clocks 9_eco
