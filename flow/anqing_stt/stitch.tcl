# anqing_stt scan chain stitching

source flow/common/setup.tcl
source flow/anqing_stt/stage.tcl
open_stage 4_place
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set library [ord::get_db]
set dbu [$block getDefUnits]

# Take the placement regions off
# Every cell has its place by now. Clock tree and repair cells join no region,
# so regions that fill the spine would push them out to the strips.
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# Find the partitions by number
set partitions [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} continue
    regexp {(\d+)$} [$inst getName] -> number
    dict set partitions $number $inst
}
set part_count [dict size $partitions]
set columns [expr {$part_count / 2}]

# Clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set ports [$net getBTerms]
        if {[llength $ports]} { return [[lindex $ports 0] getName] }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq ""} break
        set next ""
        foreach pin {CLK A} {
            if {[$driver findITerm $pin] ne "NULL"} { set next [$driver findITerm $pin]; break }
        }
        if {$next eq ""} break
        set net [$next getNet]
    }
    return ""
}

# Flops that no chain passes
proc skipped_flop {name} {
    foreach pattern $::scan_skip {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

# Collect the scan flops with their places and clocks
# Synchronizer first stages stay off the chains, since a scan link would give
# them a load other than their second stage.
set flops {}
set skipped 0
foreach inst [$block getInsts] {
    if {![is_register [$inst getMaster]]} continue
    if {[$inst findITerm SI] eq "NULL"} {
        puts "scan: [$inst getName] ([[$inst getMaster] getName]) has no scan input"
        continue
    }
    set name [$inst getName]
    if {[skipped_flop $name]} {
        puts "scan: $name left off the chains"
        incr skipped
        continue
    }
    set clock [clock_source [$inst findITerm CLK]]
    if {$clock ni {core_clk fab_clk}} { error "stitch: $name is clocked from '$clock'" }
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $clock]
}
puts "scan: [llength $flops] top flops for [llength $scan_in_ports] chains, $skipped left off"

# Middle of a partition pin
proc part_pin_x {inst pin} {
    set box [[$inst findITerm $pin] getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# Split a sorted list into equal parts
proc split_even {items parts} {
    set size [expr {double([llength $items]) / $parts}]
    set pieces {}
    for {set part 0} {$part < $parts} {incr part} {
        lappend pieces [lrange $items [expr {round($part * $size)}] [expr {round(($part + 1) * $size) - 1}]]
    }
    return $pieces
}

# Split the flops into segments by place, four to a column of partitions
# Each column's share, taken west to east, is halved by height between its
# north and south partition, and each half by x between the partition's two
# chains, the western half going to the chain whose scan input lies further west.
set segments [dict create]
foreach share [split_even [lsort -integer -index 1 $flops] $columns] column [lsort -integer [lrange [dict keys $partitions] 0 $columns-1]] {
    lassign [split_even [lsort -integer -index 2 $share] 2] south north
    foreach half [list $north $south] number [list $column [expr {$column + $columns}]] {
        set inst [dict get $partitions $number]
        set chain_order [lsort -integer -stride 2 -index 1 [list 0 [part_pin_x $inst scan_in\[0\]] 1 [part_pin_x $inst scan_in\[1\]]]]
        foreach piece [split_even [lsort -integer -index 1 $half] 2] {part_chain pin_x} $chain_order {
            dict set segments [expr {2 * $number + $part_chain}] [list $piece $inst $part_chain]
        }
    }
}

# Order flops in columns, west to east, up one column and down the next
proc snake {flops} {
    set width [expr {round($::scan_column_width * $::dbu)}]
    set columns [dict create]
    foreach flop $flops {
        dict lappend columns [expr {[lindex $flop 1] / $width}] $flop
    }
    set order {}
    set upward 1
    foreach column [lsort -integer [dict keys $columns]] {
        set sorted [lsort -integer -index 2 [dict get $columns $column]]
        if {!$upward} { set sorted [lreverse $sorted] }
        lappend order {*}$sorted
        set upward [expr {!$upward}]
    }
    return $order
}

# Net on a cell's output, made if the output is unused
proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_scan_$pin"]
        $iterm connect $net
    }
    return [$iterm getNet]
}

# Link flops in order from a net, and return the net behind the last
proc link_flops {flops net} {
    foreach flop $flops {
        set pin [[lindex $flop 0] findITerm SI]
        $pin disconnect
        $pin connect $net
        set net [output_net [lindex $flop 0] QN]
    }
    return $net
}

# Remove buffers left without a load, working back from a net
proc drop_dead_buffers {net} {
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
        }
        if {$loads || $driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} return
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $input
    }
}

# Stitch each chain: scan input, fab_clk flops, lock-up latch, core_clk flops, partition chain, scan output
# The latch is transparent while fab_clk is low, so a bit that a fab_clk flop
# launches reaches the core_clk flops half a shift period later.
set fab_net [[$block findBTerm $scan_lockup_clock] getNet]
set lockup_master [$library findMaster $lockup_cell]
set orders [dict create]
set latch_count 0
foreach chain [lsort -integer [dict keys $segments]] {
    lassign [dict get $segments $chain] piece inst part_chain
    set in_port [lindex $scan_in_ports $chain]
    set out_port [lindex $scan_out_ports $chain]
    set head [snake [lmap flop $piece { if {[lindex $flop 3] ne $scan_lockup_clock} continue; set flop }]]
    set tail [snake [lmap flop $piece { if {[lindex $flop 3] eq $scan_lockup_clock} continue; set flop }]]
    if {([llength $head] > 0) != ($chain in $scan_fab_chains)} {
        error "stitch: chain $chain takes [llength $head] fab_clk flops, but the constraints time only chains $scan_fab_chains against fab_clk"
    }

    # Take the partition's scan input off the port and its buffers
    set part_in [$inst findITerm scan_in\[$part_chain\]]
    set old [$part_in getNet]
    $part_in disconnect
    drop_dead_buffers $old

    set previous [link_flops $head [[$block findBTerm $in_port] getNet]]
    if {[llength $head]} {
        lassign [[lindex $head end 0] getLocation] x y
        set latch [odb::dbInst_create $block $lockup_master scan_lockup_$chain]
        $latch setLocation $x $y
        $latch setPlacementStatus PLACED
        [$latch findITerm D] connect $previous
        [$latch findITerm CLK] connect $fab_net
        set previous [output_net $latch Q]
        incr latch_count
    }
    $part_in connect [link_flops $tail $previous]

    # Drive the scan output from the partition's chain in place of its tie
    set part_out [output_net $inst scan_out\[$part_chain\]]
    set port [$block findBTerm $out_port]
    set driver ""
    foreach iterm [[$port getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        error "stitch: $out_port has no output buffer"
    }
    set input [$driver findITerm A]
    set tie [$input getNet]
    $input disconnect
    $input connect $part_out
    if {$tie ne "NULL" && ![llength [$tie getBTerms]] && [llength [$tie getITerms]] == 1} {
        set tie_cell [[lindex [$tie getITerms] 0] getInst]
        odb::dbInst_destroy $tie_cell
        odb::dbNet_destroy $tie
    }
    dict set orders $chain [lmap flop [concat $head $tail] { lindex $flop 0 }]
    puts "scan: chain $chain $in_port, [llength $head] fab_clk and [llength $tail] core_clk flops, [$inst getName] chain $part_chain, $out_port"
}
puts "scan: $latch_count lock-up latches"

# Buffer each scan input next to its pin
foreach in_port $scan_in_ports {
    regsub -all {\W} $in_port _ name
    insert_buffer -net $in_port -buffer_cell $scan_port_buffer -buffer_name ${name}_buffer -net_name ${name}_buffered
}

# Measure the links, the hops to and from the partitions included
proc distance {a b} {
    lassign $a x1 y1
    lassign $b x2 y2
    return [expr {(abs($x2 - $x1) + abs($y2 - $y1)) / double($::dbu)}]
}
set total 0.0
set longest 0.0
dict for {chain order} $orders {
    set points [lmap inst $order { $inst getLocation }]
    lassign [dict get $segments $chain] piece inst part_chain
    set box [[$inst findITerm scan_in\[$part_chain\]] getBBox]
    lappend points [list [$box xMin] [$box yMin]]
    foreach first [lrange $points 0 end-1] second [lrange $points 1 end] {
        set length [distance $first $second]
        set total [expr {$total + $length}]
        set longest [expr {max($longest, $length)}]
    }
}
puts [format "scan: links %.0f um in all, longest %.1f um" $total $longest]

# Repair the loads that the links add, with the scan enable and test mode free
# The functional constraints hold both constant, and repair passes over constant nets.
estimate_parasitics -placement
unset_case_analysis [get_ports $test_ports]
repair_design
set_case_analysis 0 [get_ports $test_ports]
estimate_parasitics -placement
repair_timing -setup -setup_margin $place_setup_margin
detailed_placement
check_placement
global_connect
check_stage

# Count the scan enable's buffer tree
set tree_cells 0
set widest 0
set nets [list [[$block findBTerm $scan_enable_port] getNet]]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        incr loads
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            incr tree_cells
            lappend nets [[$inst findITerm Y] getNet]
        }
    }
    set widest [expr {max($widest, $loads)}]
}
puts "scan: $scan_enable_port tree of $tree_cells buffers, largest fanout $widest"

# Trace the chains back from the netlist and write the top's segments
set chains [trace_scan_chains]
foreach chain $chains {
    lassign $chain index in_port out_port insts
    if {[lmap inst $insts { $inst getName }] ne [lmap inst [dict get $orders $index] { $inst getName }]} {
        error "stitch: chain $index does not trace back in the order it was stitched"
    }
}
write_scan_chains $chains $build_dir/$scan_chain_file

estimate_parasitics -placement
report_top_stage 6_stitch
save_stage 6_stitch
