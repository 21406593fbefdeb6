# Scan chain stitching

source flow/common/setup.tcl
open_stage 4_place
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set chain_count [llength $scan_in_ports]

# Collect the scan flops with their places
set flops {}
foreach inst [$block getInsts] {
    if {![is_register [$inst getMaster]]} continue
    if {[$inst findITerm SI] eq "NULL"} {
        error "stitch: register [$inst getName] ([[$inst getMaster] getName]) has no scan input"
    }
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
puts "scan: [llength $flops] scan flops for $chain_count chains"

# Split the flops into bands by height, one chain each
set flops [lsort -integer -index 2 $flops]
set per_chain [expr {int(ceil([llength $flops] / double($chain_count)))}]
set bands {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend bands [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
}

# Middle of a port's pin
proc pin_centre {name} {
    set box [lindex [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBoxes] 0]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order each band in columns, up one column and down the next
# A chain crosses its band from the side of its scan input towards that of its scan output.
set column_width [expr {round($scan_column_width * $dbu)}]
set orders {}
foreach band $bands in_port $scan_in_ports out_port $scan_out_ports {
    set eastward [expr {[lindex [pin_centre $in_port] 0] <= [lindex [pin_centre $out_port] 0]}]
    set columns [dict create]
    foreach flop $band {
        dict lappend columns [expr {[lindex $flop 1] / $column_width}] $flop
    }
    set order {}
    set upward 1
    foreach column [lsort -integer [expr {$eastward ? "-increasing" : "-decreasing"}] [dict keys $columns]] {
        set sorted [lsort -integer -index 2 [dict get $columns $column]]
        if {!$upward} { set sorted [lreverse $sorted] }
        lappend order {*}[lmap flop $sorted { lindex $flop 0 }]
        set upward [expr {!$upward}]
    }
    lappend orders $order
}

# Keep synchronizer first stages off the chain ends
proc avoided {inst} {
    foreach pattern $::scan_end_avoid {
        if {[string match $pattern [$inst getName]]} { return 1 }
    }
    return 0
}
set fixed {}
foreach order $orders {
    set last [expr {[llength $order] - 1}]
    set swap $last
    while {$swap > 0 && [avoided [lindex $order $swap]]} { incr swap -1 }
    set end [lindex $order $last]
    set order [lreplace $order $last $last [lindex $order $swap]]
    lappend fixed [lreplace $order $swap $swap $end]
}
set orders $fixed

# Net on a flop's output, made if the output is unused
proc output_net {inst} {
    set pin [$inst findITerm QN]
    if {[$pin getNet] eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
        $pin connect $net
    }
    return [$pin getNet]
}

# Stitch each chain from its scan input to its scan output
foreach order $orders in_port $scan_in_ports out_port $scan_out_ports {
    set in_net [[$block findBTerm $in_port] getNet]
    set previous $in_net
    foreach inst $order {
        set pin [$inst findITerm SI]
        $pin disconnect
        $pin connect $previous
        set previous [output_net $inst]
    }

    # Take the scan output's port buffer off its tie and drive it from the last flop
    set port [$block findBTerm $out_port]
    set driver ""
    foreach iterm [[$port getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || [repeater_kind [$driver getMaster]] ne "buffer"} {
        error "stitch: $out_port has no port buffer"
    }
    set input [lindex [repeater_pins $driver] 0]
    set tie [$input getNet]
    $input disconnect
    $input connect $previous
    if {[llength [$tie getITerms]] == 1 && ![llength [$tie getBTerms]]} {
        set tie_cell [[lindex [$tie getITerms] 0] getInst]
        puts "scan: removing tie [$tie_cell getName]"
        odb::dbInst_destroy $tie_cell
        odb::dbNet_destroy $tie
    }
    puts "scan: $in_port to $out_port through [llength $order] flops"
}

# Buffer each scan input
foreach in_port $scan_in_ports {
    regsub -all {\W} $in_port _ name
    insert_buffer -net $in_port -buffer_cell $scan_port_buffer -buffer_name ${name}_buffer -net_name ${name}_buffered
}

# Measure the chains' links
set total 0
set longest 0
foreach order $orders {
    foreach first [lrange $order 0 end-1] second [lrange $order 1 end] {
        lassign [$first getLocation] x1 y1
        lassign [$second getLocation] x2 y2
        set length [expr {(abs($x2 - $x1) + abs($y2 - $y1)) / double($dbu)}]
        set total [expr {$total + $length}]
        set longest [expr {max($longest, $length)}]
    }
}
puts [format "scan: links %.0f um in all, longest %.1f um" $total $longest]

# Repair the loads that the links add, and legalize
estimate_parasitics -placement
repair_design
repair_timing -setup
adopt_fenced_cells
detailed_placement
check_placement
global_connect
check_stage

# Trace the chains back from the netlist and write them out
set chains [trace_scan_chains]
write_scan_chains $chains $build_dir/$scan_chain_file
foreach chain $chains order $orders {
    lassign $chain index in_port out_port insts inversions
    if {[lmap inst $insts { $inst getName }] ne [lmap inst $order { $inst getName }]} {
        error "stitch: chain $index does not trace back in the order it was stitched"
    }
}

estimate_parasitics -placement
report_stage 6_stitch
save_stage 6_stitch
