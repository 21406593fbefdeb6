# anqing_stt clock tree

source flow/common/setup.tcl
source flow/anqing_stt/stage.tcl
open_stage_modes 6_stitch $repair_corners
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Estimate clock wires on the tree's own layer
# The platform's clock value (51 ohm/um) is far above that of M5.
set_wire_rc -clock -layer $clock_wire_layer

# Build the core_clk and fab_clk trees, with the skew bound that the tool takes
# The partitions' clock pins count with the insertion delay of their views,
# so that their registers are balanced against the top's own.
estimate_parasitics -placement
set clock_tree_options {}
run_hook clock_tree
clock_tree_synthesis {*}$clock_tree_options
set_propagated_clock [all_clocks]

# Time the ports against the built tree, with its wires estimated
set ::clock_tree_built 1
estimate_parasitics -placement
read_mode_constraints
estimate_parasitics -placement

# Delay the fab_clk tree to the latency of the core_clk tree
# Both clocks come in phase from the tester in shift, which times them as one
# group, so every path between them would otherwise need hold padding for the
# whole difference. The delay is a chain of buffers at the root, which is
# stopped where the gaps at the slow and the fast corner are equal and opposite.
set core_latency [lmap corner {slow fast} { mean_latency core_clk $corner }]
proc fab_gap {} {
    set gaps [lmap corner {slow fast} core $::core_latency { expr {$core - [mean_latency fab_clk $corner]} }]
    return [list [tcl::mathop::+ {*}$gaps] $gaps]
}
lassign [fab_gap] gap gaps
set root [$block findBTerm fab_clk]
set box [lindex [[lindex [$root getBPins] 0] getBoxes] 0]
set dbu [$block getDefUnits]
set place [list [expr {[$box xMax] / double($dbu) + 2.0}] [expr {[$box yMin] / double($dbu)}]]
set stages 0
set step 0.0
while {$gap > $step / 2} {
    set net [[$root getNet] getName]
    insert_buffer -net $net -buffer_cell $clock_delay_cell -location $place \
        -buffer_name fab_clk_delay_$stages -net_name fab_clk_delay_$stages
    estimate_parasitics -placement
    lassign [fab_gap] left gaps
    set step [expr {$gap - $left}]
    set gap $left
    incr stages
    if {$step <= 0 || $stages > $clock_delay_limit} { error "cts: the fab_clk delay chain does not close the gap" }
}
puts [format "flow: fab_clk delayed by %d buffers, %.1f ps ahead of core_clk at the slow corner and %.1f at the fast" \
    $stages {*}$gaps]
report_top_clocks 7_cts_tree

# Repair setup and hold at both corners in both modes
unset_dont_use $hold_cells
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement
global_connect
check_stage

estimate_parasitics -placement
report_top_stage 7_cts
report_scenes 7_cts
report_top_clocks 7_cts
save_stage 7_cts
