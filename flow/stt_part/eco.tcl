# stt_part ECO: overflow lanes

set path [lindex [module_paths $fence_module] 0]
set fence [[sta::sta_to_db_inst [lindex [loop_registers] 0]] getGroup]
set lanes 16
set pair_cell AO32x1_ASAP7_75t_R
set clear_cell INVx3_ASAP7_75t_R
set flagged_cell AND2x4_ASAP7_75t_R
set lead_cell OAI22x1_ASAP7_75t_R
set join_cell OR4x1_ASAP7_75t_R
set skip_cell OR3x2_ASAP7_75t_R
puts "flow: ECO in $path, fence [$fence getName]"

# Make a grouper cell in the fence, and the net on its output
# The net takes a name of its own, since a netlist reader refuses a cell and
# a net of one name in one module.
proc grouper_cell {name master} {
    make_instance $::path/$name $master
    $::fence addInst [[ord::get_db_block] findInst $::path/$name]
    make_net $::path/${name}_out
    connect_pin $::path/${name}_out $::path/$name/Y
    return $::path/$name
}

# Leaf pins on a net, inputs or outputs
proc leaf_pins {net direction} {
    set pins {}
    foreach pin [get_pins -of_objects [get_nets $net]] {
        if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq $direction} {
            lappend pins $pin
        }
    }
    return $pins
}

# Net ahead of the buffers that drive a net inside the grouper
proc unbuffered {net} {
    while {1} {
        set drivers [leaf_pins $net output]
        if {[llength $drivers] != 1} break
        set cell [get_cells -of_objects [lindex $drivers 0]]
        if {[repeater_kind [[sta::sta_to_db_inst $cell] getMaster]] ne "buffer"} break
        set net [get_full_name [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]]
    }
    return $net
}

# Find each lane's flags
# Repair moved the loads of some mask ports onto nets of their own, and hold
# repair buffered some data inputs of the held registers. A lane's mask and
# overflow are therefore taken where held_mask and held_overflow load them,
# ahead of those buffers.
foreach {name pin} {held_mask D held_overflow D lead QN held_overflow QN} {
    foreach cell [get_cells $path/$name*] {
        if {![regexp "/$name\\\[(\\d+)\\\]" [get_full_name $cell] -> lane]} continue
        set found [get_pins -of_objects $cell -filter "lib_pin_name == $pin"]
        if {[llength $found] != 1} { error "eco: register [get_full_name $cell] has no pin $pin" }
        set nets($name,$pin,$lane) [get_full_name [get_nets -of_objects $found]]
        if {$pin eq "D"} { set nets($name,$pin,$lane) [unbuffered $nets($name,$pin,$lane)] }
    }
}
for {set lane 0} {$lane < $lanes} {incr lane} {
    foreach key {held_mask,D held_overflow,D lead,QN held_overflow,QN} {
        if {![info exists nets($key,$lane)]} { error "eco: no register net $key for lane $lane in $path" }
    }
}

# Flag each lane: not overflowing, and active and overflowing
for {set lane 0} {$lane < $lanes} {incr lane} {
    set clear [grouper_cell eco_clear_$lane $clear_cell]
    connect_pin $nets(held_overflow,D,$lane) $clear/A
    set flagged [grouper_cell eco_flagged_$lane $flagged_cell]
    connect_pin $nets(held_mask,D,$lane) $flagged/A
    connect_pin $nets(held_overflow,D,$lane) $flagged/B
}

# Replace each pair's match at its loads
# The netlist keeps one copy of each pair's match, the grouper's port
# p2_match[16 * upper + lower], and every load of the match inside the
# grouper hangs on that port's net.
set pairs 0
set moved_loads 0
foreach port [get_pins $path/p2_match*] {
    if {![regexp {p2_match\[(\d+)\]$} [get_full_name $port] -> index]} continue
    set upper [expr {$index / $lanes}]
    set lower [expr {$index % $lanes}]
    if {$lower >= $upper} { error "eco: p2_match\[$index\] is not a pair below the diagonal" }
    set match $path/p2_match\[$index\]
    set loads [leaf_pins $match input]
    if {![llength $loads]} { error "eco: p2_match\[$index\] has no load in $path" }
    set pair [grouper_cell eco_match_${lower}_$upper $pair_cell]
    connect_pin $match $pair/A1
    connect_pin $path/eco_clear_${lower}_out $pair/A2
    connect_pin $path/eco_clear_${upper}_out $pair/A3
    connect_pin $path/eco_flagged_${lower}_out $pair/B1
    connect_pin $path/eco_flagged_${upper}_out $pair/B2
    foreach load $loads {
        disconnect_pin $match $load
        connect_pin ${pair}_out $load
    }
    incr pairs
    incr moved_loads [llength $loads]
}
if {$pairs != $lanes * ($lanes - 1) / 2} { error "eco: found $pairs pairs of lanes" }
puts "flow: $pairs pair matches replaced at $moved_loads loads"

# Skip when a lead lane overflows: OR over lanes of lead & held_overflow
# The scan flops have only an inverted output, and each OAI22 covers two
# lanes, since ~(~a | ~b) = a & b.
set skip_net $path/group_skip
set held_skip [leaf_pins $skip_net output]
if {[llength $held_skip] != 1} { error "eco: group_skip has [llength $held_skip] drivers in $path" }
for {set part 0} {$part < $lanes / 2} {incr part} {
    set gate [grouper_cell eco_skip_lead_$part $lead_cell]
    set first [expr {2 * $part}]
    set second [expr {2 * $part + 1}]
    foreach pin {A1 A2 B1 B2} lane [list $first $first $second $second] name {lead held_overflow lead held_overflow} {
        connect_pin $nets($name,QN,$lane) $gate/$pin
    }
}
foreach half {0 1} {
    set gate [grouper_cell eco_skip_join_$half $join_cell]
    foreach pin {A B C D} part [lrange {0 1 2 3 4 5 6 7} [expr {4 * $half}] [expr {4 * $half + 3}]] {
        connect_pin $path/eco_skip_lead_${part}_out $gate/$pin
    }
}

# Drive group_skip from the new gate, and take held_skip into it
# The new driver is connected before the old one is taken off, since the
# port's net inside the grouper is dropped once no leaf pin is on it.
make_instance $path/eco_skip $skip_cell
$fence addInst [[ord::get_db_block] findInst $path/eco_skip]
connect_pin $skip_net $path/eco_skip/Y
disconnect_pin $skip_net $held_skip
make_net $path/eco_held_skip
connect_pin $path/eco_held_skip $held_skip
connect_pin $path/eco_skip_join_0_out $path/eco_skip/A
connect_pin $path/eco_skip_join_1_out $path/eco_skip/B
connect_pin $path/eco_held_skip $path/eco_skip/C
puts "flow: group_skip now held_skip or a lead lane's overflow"
