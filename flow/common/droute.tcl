# Routing stage

source flow/common/setup.tcl
if {[file exists flow/$level/stage.tcl]} {
    source flow/$level/stage.tcl
}
set ::clock_tree_built 1
open_stage_modes 7_cts $repair_corners
set_routing_layers -signal $signal_layers -clock $clock_layers
if {$extraction_estimates} {
    run_hook rc_estimates
}
unset_dont_use $hold_cells
protect_loop

# Route globally
tee -variable route_log [list global_route -verbose {*}$global_route_options]
if {![regexp -line {^Total\s.*/\s*(\d+)\s*$} $route_log -> overflow]} {
    error "route: no congestion table in the global route's output"
}
puts "flow: global route overflow $overflow"

# Repair on the global routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
adopt_fenced_cells
detailed_placement
check_placement
global_route -end_incremental

# Route in detail
detailed_route -output_drc $build_dir/reports/8_route_drc.rpt

# Repair on extracted wires where the tool can route again after each round
run_hook routed_repair

# Route the nets that the checker still marks once more
reroute_marked_nets $build_dir/reports/8_route_check.rpt $build_dir/reports/8_route_drc.rpt

global_connect
check_placement
check_stage

# Save before extraction, which drops the router's patches, then time the routed wires
save_stage 8_route
time_extracted $build_dir/8_route.spef
foreach report $route_reports {
    $report 8_route
}
