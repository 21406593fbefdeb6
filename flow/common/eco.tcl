# ECO stage on a routed level

source flow/common/setup.tcl
set ::clock_tree_built 1
set base_dir $::env(ECO_BASE)
set started [clock seconds]

# Open the base's final layout at both corners in every mode
puts "flow: opening $base_dir/final.odb at [join $repair_corners {, }] in modes [join [dict keys $flow_modes] {, }]"
read_corner_libraries $repair_corners
read_db $base_dir/final.odb
read_mode_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Area of each fence, the share that cells take and what is left, fill left out
proc report_fences {name} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    foreach region [$block getRegions] {
        set area 0.0
        set used 0.0
        foreach box [$region getBoundaries] {
            set area [expr {$area + [$box getDX] * double([$box getDY]) / $dbu / $dbu}]
            foreach inst [$block getInsts] {
                if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
                set cell [$inst getBBox]
                set width [expr {min([$cell xMax], [$box xMax]) - max([$cell xMin], [$box xMin])}]
                set height [expr {min([$cell yMax], [$box yMax]) - max([$cell yMin], [$box yMin])}]
                if {$width > 0 && $height > 0} {
                    set used [expr {$used + $width * double($height) / $dbu / $dbu}]
                }
            }
        }
        puts [format "flow: %s fence %s area %.1f um2, cells %.1f um2, free %.1f um2 (%.1f%%)" $name \
            [$region getName] $area $used [expr {$area - $used}] [expr {100.0 * ($area - $used) / $area}]]
    }
}

# Report the loop's slack at the slow corner against its target
proc report_loop {name} {
    set loop [loop_registers]
    set path [lindex [find_timing_paths -scene slow -from $loop -to $loop -path_delay max] 0]
    set slack [sta::time_sta_ui [$path slack]]
    puts [format "flow: %s grouping loop slack %.1f ps at the slow corner, target %d ps, from %s to %s" $name \
        $slack $::loop_setup_target [get_full_name [$path startpoint]] [get_full_name [$path pin]]]
    return $slack
}

# Time the base as its final stage did, with the sign-off aim and then plain
read_spef $base_dir/final.spef
report_stage eco_base
report_loop base
run_hook plain_timing
report_stage eco_base_plain
report_loop "base plain"
run_hook constraints

# Take out the fill, then note every cell's place and every net's pins
remove_fillers
report_fences base
proc layout_state {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places $inst [$inst getLocation]
    }
    set pins [dict create]
    set wires [dict create]
    foreach net [[ord::get_db_block] getNets] {
        dict set pins $net [lsort -integer [lmap iterm [$net getITerms] { $iterm getId }]]
        set wire [$net getWire]
        dict set wires $net [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
    }
    return [list $places $pins $wires]
}
lassign [layout_state] base_places base_pins base_wires

# Put each new cell next to its loads, inside its fence
# A cell whose loads are all new waits until they are placed, and one that
# drives nothing placed goes next to its drivers.
proc place_new_cells {cells} {
    set block [ord::get_db_block]
    set pending $cells
    set by_drivers 0
    while {[llength $pending]} {
        set waiting {}
        foreach inst $pending {
            set points {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
                if {[$iterm isOutputSignal] == $by_drivers} continue
                foreach other [$net getITerms] {
                    if {[$other getInst] eq $inst || [$other isOutputSignal] != $by_drivers} continue
                    if {[[$other getInst] getPlacementStatus] in {NONE UNPLACED}} continue
                    lassign [$other getAvgXY] found x y
                    if {$found} { lappend points [list $x $y] }
                }
            }
            if {![llength $points]} {
                lappend waiting $inst
                continue
            }
            set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
            set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
            set master [$inst getMaster]
            set x [expr {$x - [$master getWidth] / 2}]
            set y [expr {$y - [$master getHeight] / 2}]
            set group [$inst getGroup]
            if {$group ne "NULL" && [$group getRegion] ne "NULL"} {
                set box [lindex [[$group getRegion] getBoundaries] 0]
                set x [expr {max([$box xMin], min($x, [$box xMax] - [$master getWidth]))}]
                set y [expr {max([$box yMin], min($y, [$box yMax] - [$master getHeight]))}]
            }
            $inst setLocation [expr {round($x)}] [expr {round($y)}]
            $inst setPlacementStatus PLACED
        }
        if {[llength $waiting] == [llength $pending]} {
            if {$by_drivers} { error "eco: [llength $waiting] new cells connect to nothing placed" }
            set by_drivers 1
        }
        set pending $waiting
    }
}

# Place, legalize and route an edit of the netlist
# Every cell of the layout stays locked through the edit and the
# legalization, so that only new cells move, and only nets whose pins changed
# lose their wires and are routed again. Returns the new cells.
proc route_edit {script} {
    global block
    lassign [layout_state] places pins
    set statuses {}
    foreach inst [$block getInsts] {
        lappend statuses $inst [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
    global_route -start_incremental
    uplevel #0 $script
    set cells {}
    set unplaced {}
    foreach inst [$block getInsts] {
        if {[dict exists $places $inst]} continue
        lappend cells $inst
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} { lappend unplaced $inst }
    }
    place_new_cells $unplaced
    detailed_placement
    foreach {inst status} $statuses {
        $inst setPlacementStatus $status
    }
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set now [lsort -integer [lmap iterm [$net getITerms] { $iterm getId }]]
        if {![dict exists $pins $net] || [dict get $pins $net] ne $now} { lappend nets $net }
    }
    foreach net $nets {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    detailed_route -output_drc $::build_dir/reports/eco_route_drc.rpt
    return $cells
}

# Make the partition's edit and route it
set added [route_edit [list source flow/$level/eco.tcl]]
puts "flow: [llength $added] cells added"
report_fences eco

# Count the base's cells that moved, the nets whose pins changed and those whose wires did
proc count_changes {} {
    global base_places base_pins base_wires moved rerouted
    lassign [layout_state] places pins wires
    set moved 0
    dict for {inst place} $base_places {
        if {[dict exists $places $inst] && [dict get $places $inst] ne $place} { incr moved }
    }
    set changed 0
    dict for {net list} $pins {
        if {![dict exists $base_pins $net] || [dict get $base_pins $net] ne $list} { incr changed }
    }
    set rerouted 0
    dict for {net length} $wires {
        if {![dict exists $base_wires $net] || [dict get $base_wires $net] != $length} { incr rerouted }
    }
    puts "flow: $moved cells of the base moved, $changed nets with other pins, $rerouted nets routed anew"
    puts "flow: [count_route_violations $::build_dir/reports/eco_check.rpt] routing violations"
}
count_changes

# Trace the chains against the base's
set stitched [dict create]
set channel [open $base_dir/scan_chains.txt]
foreach line [split [read $channel] \n] {
    if {[regexp {^chain (\d+) } $line -> index]} {
        dict set stitched $index {}
    } elseif {[string match "  *" $line]} {
        dict lappend stitched $index [string range $line 2 end]
    }
}
close $channel
set chains [trace_scan_chains]
foreach chain $chains {
    lassign $chain index in_port out_port flops
    if {![dict exists $stitched $index] || [dict get $stitched $index] ne [lmap inst $flops { $inst getName }]} {
        error "eco: chain $index differs from the base's"
    }
}
write_scan_chains $chains $build_dir/scan_chains.txt

# Fill, save before extraction, which drops the router's patches, then time the routed wires
proc finish_layout {} {
    filler_placement $::filler_cells
    global_connect
    check_placement
    check_stage
    save_stage final
    write_verilog -remove_cells [concat [list $::tap_cell] $::filler_cells] $::build_dir/final.v
    time_extracted $::build_dir/final.spef
}
finish_layout

# Mend hold only where the edit broke it
set hold_cells_added 0
set worst_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$worst_hold < 0} {
    puts [format "flow: hold slack %.1f ps after the edit, repairing" $worst_hold]
    remove_fillers
    unset_dont_use $hold_cells
    set repair_cells [route_edit {
        repair_timing -hold -hold_margin 0 -max_buffer_percent $hold_buffer_percent
        adopt_fenced_cells
    }]
    set hold_cells_added [llength $repair_cells]
    lappend added {*}$repair_cells
    count_changes
    finish_layout
}
puts "flow: $hold_cells_added hold cells added"

# Report the result, with the sign-off aim as the base's final stage, then plain
report_stage final
set loop_slack [report_loop final]
foreach scene [lmap scene [sta::scenes] { $scene name }] {
    set file $build_dir/reports/final_${scene}.rpt
    report_checks -scene $scene -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $file
    report_checks -scene $scene -path_delay min -group_path_count 5 -digits 1 >> $file
    report_check_types -scene $scene -max_slew -max_capacitance -max_fanout -violators >> $file
}
report_checks -path_delay max -through [lmap inst $added { get_cells [$inst getName] }] -group_path_count 5 \
    -digits 1 > $build_dir/reports/eco_paths.rpt
run_hook plain_timing
report_stage final_plain
set loop_plain [report_loop "final plain"]
puts [format "flow: ECO summary: %d cells added (%d for hold), %d moved, %d nets routed anew, loop %.1f ps (%.1f plain) against %d, %d s" \
    [llength $added] $hold_cells_added $moved $rerouted $loop_slack $loop_plain $loop_setup_target [expr {[clock seconds] - $started}]]
