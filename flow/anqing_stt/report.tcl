# anqing_stt stage reports

# Area in um2 of the standard cells whose origin lies in a box given in um, taps and end caps left out
proc cells_in_box {x1 y1 x2 y2} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* [$master getType]]} continue
        lassign [$inst getLocation] x y
        if {$x < $x1 * $dbu || $x >= $x2 * $dbu || $y < $y1 * $dbu || $y >= $y2 * $dbu} continue
        set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    }
    return $area
}

# Timing, the regions' utilization and that of the spine, channels and strips
proc report_top_stage {name} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set file $::build_dir/reports/${name}_timing.rpt
    report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $file
    report_checks -path_delay min -group_path_count 3 -digits 1 >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $::build_dir/reports/${name}_electrical.rpt
    set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set lines {}

    # Regions
    set held 0.0
    set region_total 0.0
    foreach region [$block getRegions] {
        set region_area 0.0
        foreach box [$region getBoundaries] {
            set region_area [expr {$region_area + [$box getDX] * double([$box getDY]) / $dbu / $dbu}]
        }
        set used 0.0
        foreach group [$region getGroups] {
            foreach inst [$group getInsts] {
                set master [$inst getMaster]
                set used [expr {$used + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
            }
        }
        set held [expr {$held + $used}]
        set region_total [expr {$region_total + $region_area}]
        lappend lines [format "region %-18s %6.0f of %6.0f um2, %5.1f%%" [$region getName] $used $region_area \
            [expr {100 * $used / $region_area}]]
    }
    set region_share none
    if {$region_total > 0} {
        set region_share [format %.1f [expr {100 * $held / $region_total}]]
        lappend lines [format "region %-18s %6.0f of %6.0f um2, %s%%" all $held $region_total $region_share]
    }

    # Find the spine, strips and channels from the partitions
    set die [$block getDieArea]
    set die_width [expr {[$die dx] / double($dbu)}]
    set die_height [expr {[$die dy] / double($dbu)}]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::partition_master} continue
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
    set south_top [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 3 }]]
    set north_bottom [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 1 }]]
    set south_bottom [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]]
    set north_top [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]]
    set spine_cells [cells_in_box 0 $south_top $die_width $north_bottom]
    set spine_area [expr {$die_width * ($north_bottom - $south_top)}]
    lassign $::keepout_size keepout_length keepout_depth
    set spine_area [expr {$spine_area - $keepout_length * $keepout_depth}]
    foreach row [list [list $south_bottom $south_top] [list $north_bottom $north_top]] {
        lassign $row y1 y2
        set edges [lsort -real [concat 0 $die_width {*}[lmap box $boxes {
            if {[lindex $box 1] != $y1} continue
            list [lindex $box 0] [lindex $box 2]
        }]]]
        foreach {x1 x2} $edges {
            set spine_cells [expr {$spine_cells + [cells_in_box $x1 $y1 $x2 $y2]}]
            set spine_area [expr {$spine_area + ($x2 - $x1) * ($y2 - $y1)}]
        }
    }
    set strip_cells [expr {[cells_in_box 0 0 $die_width $south_bottom] + [cells_in_box 0 $north_top $die_width $die_height]}]
    set strip_area [expr {$die_width * ($south_bottom + $die_height - $north_top)}]
    set outside [expr {$spine_cells + $strip_cells}]
    set outside_area [expr {$spine_area + $strip_area}]
    lappend lines [format "spine and channels        %6.0f of %6.0f um2, %5.1f%%" $spine_cells $spine_area \
        [expr {100 * $spine_cells / $spine_area}]]
    lappend lines [format "strips                    %6.0f of %6.0f um2, %5.1f%%" $strip_cells $strip_area \
        [expr {100 * $strip_cells / $strip_area}]]
    lappend lines [format "outside the partitions    %6.0f of %6.0f um2, %5.1f%%" $outside $outside_area \
        [expr {100 * $outside / $outside_area}]]

    # Cells and area of the top's own logic, fill left out
    set cells 0
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
        incr cells
        set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    }
    set figures [format "stage %s wns %.1f tns %.1f hold %.1f cells %d area %.0f regions %s spine %.1f outside %.1f die %.2fx%.2f" \
        $name $wns $tns $hold $cells $area $region_share [expr {100 * $spine_cells / $spine_area}] \
        [expr {100 * $outside / $outside_area}] $die_width $die_height]
    foreach line $lines {
        puts "flow: $line"
    }
    puts "flow: $figures"
    set channel [open $::build_dir/reports/${name}_figures.txt w]
    puts $channel $figures
    puts $channel [join $lines \n]
    close $channel
}
