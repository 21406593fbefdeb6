# Clock tree stage

source flow/common/setup.tcl
open_stage_modes 6_stitch $repair_corners
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Estimate clock wires on the tree's own layer
# The platform's clock value (51 ohm/um) is far above the M5 that the tree is routed on.
set_wire_rc -clock -layer $clock_wire_layer

# Take the SRAM clock pins off the clock
# The tree builder would give the macros a tree of their own, clocked well
# ahead of the registers that they exchange data with.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
        set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq "" || ![sta::is_clock $pin]} continue
        lappend macro_clocks $iterm
        $iterm disconnect
    }
}
puts "flow: [llength $macro_clocks] SRAM clock pins set aside"

# Build the tree, with the skew bound that the tool takes
estimate_parasitics -placement
set clock_tree_options {}
run_hook clock_tree
clock_tree_synthesis {*}$clock_tree_options
set_propagated_clock [all_clocks]

# Clock driver of each ungated leaf: a tree cell that reaches the root without passing a clock gate
proc ungated_leaf_drivers {} {
    set drivers {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_register [$inst getMaster]]} continue
        set net [[$inst findITerm CLK] getNet]
        if {$net eq "NULL" || [dict exists $drivers $net]} continue
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || [repeater_kind [$driver getMaster]] eq ""} continue
        set cell $driver
        set gated 0
        while {$cell ne ""} {
            set upstream [[lindex [repeater_pins $cell] 0] getNet]
            set cell ""
            foreach iterm [$upstream getITerms] {
                if {![$iterm isOutputSignal]} continue
                if {[repeater_kind [[$iterm getInst] getMaster]] ne ""} {
                    set cell [$iterm getInst]
                } else {
                    set gated 1
                }
            }
        }
        if {!$gated} { dict set drivers $net $driver }
    }
    return $drivers
}

# Hang each SRAM clock pin on the register tree, beside the nearest ungated leaf
# Each pin gets a buffer of the leaf driver's size on the net that feeds that
# driver, so that it is clocked with the registers and loads no leaf.
set leaves [ungated_leaf_drivers]
foreach iterm $macro_clocks {
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance 0
    dict for {net driver} $leaves {
        if {[repeater_kind [$driver getMaster]] ne "buffer"} continue
        lassign [$driver getLocation] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "cts: no ungated leaf buffer for [[$iterm getInst] getName]" }
    $iterm connect [[lindex [repeater_pins $best] 0] getNet]
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    regsub -all {\W+} [[$iterm getInst] getName] _ name
    set dbu [$block getDefUnits]
    insert_buffer -load_pins [get_pins $pin] -buffer_cell [[$best getMaster] getName] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name ${name}_clock -net_name ${name}_clock
    puts [format "flow: %s beside leaf driver %s, %.1f um away" $pin [$best getName] [expr {$best_distance / double($dbu)}]]
}

# Time the ports against the tree
set ::clock_tree_built 1
read_mode_constraints
estimate_parasitics -placement
report_clock_tree 7_cts_tree

# Repair setup and hold at both corners in both modes, with margin on the grouping loop
unset_dont_use $hold_cells
repair_design
protect_loop
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
adopt_fenced_cells
detailed_placement

# Repair again on the legal placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
adopt_fenced_cells
detailed_placement
check_placement
global_connect
check_stage

# Check that the chains still trace from port to port
trace_scan_chains
estimate_parasitics -placement
report_stage 7_cts
report_modules 7_cts
save_stage 7_cts
