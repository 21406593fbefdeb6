# Damaged partition floorplan

source flow/common/setup.tcl
open_stage 4_place
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Move a lane pin to the inner edge, outside the spine span
set pin [lindex [get_ports [lindex $lane_ports 0]] 0]
puts "fault: moving [get_name $pin] to the inner edge"
place_pin -pin_name [get_name $pin] -layer [lindex $pin_layers end] -location {2.0 0.0} -pin_size {0.024 0.3}

# Turn the first macro of the row
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        puts "fault: turning [$inst getName] to R180"
        $inst setPlacementStatus PLACED
        $inst setOrient R180
        break
    }
}

# Put one plain flop back
foreach inst [$block getInsts] {
    if {![string match SDFHx1_* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    set plain [regsub {^SDFHx1} [[$inst getMaster] getName] DFFHQNx1]
    puts "fault: putting $name back to $plain"
    set connections {}
    foreach pin {D CLK QN} {
        lappend connections $pin [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    set parent [$inst getModule]
    $inst rename ${name}_scan
    set flop [odb::dbInst_create $block [[ord::get_db] findMaster $plain] $name 0 $parent]
    odb::dbInst_destroy $inst
    foreach {pin net} $connections { [$flop findITerm $pin] connect $net }
    $flop setLocation {*}$location
    $flop setPlacementStatus PLACED
    break
}

write_def $::env(FAULT_DEF)
