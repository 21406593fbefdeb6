# Faults that the stage checks must stop

source flow/common/setup.tcl
read_libraries
read_db $build_dir/4_place.odb
set missed 0

# Read constraints that name a missing port
set flow_sdc tests/cases/unmatched.sdc
if {[catch read_constraints message]} {
    puts "fault: unmatched constraint stopped: $message"
} else {
    puts "fault: unmatched constraint passed"
    incr missed
}

# Open one cell's supply pin
set flow_sdc sdc/stt_part_func.sdc
read_constraints
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    set pin [$inst findITerm VDD]
    if {$pin ne "NULL" && ![[$inst getMaster] isBlock]} {
        puts "fault: opening VDD of [$inst getName]"
        $pin disconnect
        break
    }
}
if {[catch check_stage message]} {
    puts "fault: open supply stopped: $message"
} else {
    puts "fault: open supply passed"
    incr missed
}

# Leave an output without its delay
global_connect
set port [lindex [get_ports stat_hit] 0]
puts "fault: removing the output delay of [get_name $port]"
unset_output_delay -clock core_clk $port
if {[catch check_stage message]} {
    puts "fault: open path stopped: $message"
} else {
    puts "fault: open path passed"
    incr missed
}

# Move a macro onto its neighbour
read_constraints
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
lassign [[lindex $macros 1] getLocation] x y
[lindex $macros 0] setPlacementStatus PLACED
[lindex $macros 0] setLocation $x $y
[lindex $macros 0] setPlacementStatus FIRM
if {[catch check_stage message]} {
    puts "fault: overlapping macros stopped: $message"
} else {
    puts "fault: overlapping macros passed"
    incr missed
}

if {$missed} {
    puts "fault: $missed faults were not stopped"
    exit 1
}
puts "fault: every fault was stopped"
