# Scan flop swap

source flow/common/setup.tcl
open_stage 1_floorplan

set block [ord::get_db_block]
set library [ord::get_db]
set scan_enable [$block findNet $scan_enable_port]

# Collect the plain flops and their connections before any edit
# Names are read first, since reading a name after an edit of the hierarchy is slow.
set flops {}
set plain {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_register $master]} continue
    set twin [scan_twin [$master getName]]
    if {$twin eq ""} {
        lappend plain "[$inst getName] ([$master getName])"
        continue
    }
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
    }
    lappend flops [list $inst [$inst getName] $twin [$inst getModule] [$inst getGroup] $connections]
}

# Replace each plain flop by its scan twin
# The scan input is tied to the flop's own output until the chains are stitched after placement.
foreach flop $flops {
    lassign $flop inst name twin parent group connections
    $inst rename ${name}_plain
    set scan [odb::dbInst_create $block [$library findMaster $twin] $name 0 $parent]
    odb::dbInst_destroy $inst
    if {$group ne "NULL"} { $group addInst $scan }
    foreach {pin net} $connections {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_enable
    [$scan findITerm SI] connect [[$scan findITerm QN] getNet]
}
puts "scan: [llength $flops] flops swapped, [llength $plain] left plain"
foreach entry $plain {
    puts "scan: plain $entry"
}

save_stage 2_scan
