# Read-back of the hand-off views, one context and corner a session

source flow/common/kit.tcl
set views $::env(READBACK_VIEWS)
set context $::env(READBACK_CONTEXT)
set corner $::env(READBACK_CORNER)
set out $::env(READBACK_OUT)
set_thread_count $::env(READBACK_THREADS)
set findings 0
puts "readback: $context at the $corner corner"

# Values from a level's flow settings
# The settings files hold plain assignments, so a safe interpreter reads them
# apart from the procedures that the flow defines around them.
proc level_settings {level names} {
    set child [interp create -safe]
    set channel [open flow/$level/setup.tcl]
    $child eval [read $channel]
    close $channel
    set values [dict create]
    foreach name $names {
        dict set values $name [$child eval [list set $name]]
    }
    interp delete $child
    return $values
}
set part [level_settings stt_part {cell_vts macro_masters}]
set top [level_settings anqing_stt {cell_vts}]

# Run one read, print what it read and count its warnings and errors
proc read_view {kind what command} {
    if {[catch {tee -quiet -variable text $command} message]} {
        append text "\nERROR $message"
    }
    set count 0
    foreach line [split $text \n] {
        if {![regexp -nocase {^\s*\[?(warning|error)} $line]} continue
        puts "readback: FAIL $what: $line"
        incr count
    }
    incr ::findings $count
    puts [format "readback: %-7s %s%s" $kind $what [expr {$count ? ", $count findings" : ""}]]
}

# Read the cell and SRAM libraries of this corner
set process [dict get $corner_process $corner]
set vts [lsort -unique [concat [dict get $part cell_vts] [dict get $top cell_vts]]]
read_view library [file tail $tech_lef] [list read_lef $tech_lef]
foreach vt $vts {
    read_view library [file tail [cell_lef $vt]] [list read_lef [cell_lef $vt]]
    foreach lib [cell_liberty_at $vt $process] {
        read_view library [file tail $lib] [list read_liberty $lib]
    }
}
if {$context ne "abstract"} {
    foreach macro [dict get $part macro_masters] {
        read_view library [file tail [macro_lef $macro]] [list read_lef [macro_lef $macro]]
        read_view library [file tail [macro_liberty $macro]] [list read_liberty [macro_liberty $macro]]
    }
}

# Read the netlists and link
# In the chip context both levels' netlists load together and the partition is
# linked from its netlist. In the abstract context the top links the
# partition's abstract and timing view instead.
switch $context {
    chip {
        read_view netlist anqing_stt.v [list read_verilog $views/anqing_stt.v]
        read_view netlist stt_part.v [list read_verilog $views/stt_part.v]
        read_view link anqing_stt [list link_design -hier anqing_stt]
        set level anqing_stt
    }
    partition {
        read_view netlist stt_part.v [list read_verilog $views/stt_part.v]
        read_view link stt_part [list link_design stt_part]
        set level stt_part
    }
    abstract {
        read_view view stt_part.lef [list read_lef $views/stt_part.lef]
        read_view view stt_part_$corner.lib [list read_liberty $views/stt_part_$corner.lib]
        read_view netlist anqing_stt.v [list read_verilog $views/anqing_stt.v]
        read_view link anqing_stt [list link_design anqing_stt]
        set level anqing_stt
    }
}

# Count the partitions that the top links as abstracts
if {$context eq "abstract"} {
    set copies [get_cells -filter "ref_name == stt_part" *]
    puts "readback: linked [llength $copies] partitions as abstracts"
    if {[llength $copies] != 8} {
        puts "readback: FAIL the top holds [llength $copies] partitions, not 8"
        incr findings
    }
}

# Read the parasitics of this corner
# The partition instances are taken from the top's netlist, since the link
# gives each copy a module name of its own.
if {$context eq "chip"} {
    set channel [open $views/anqing_stt.v]
    set text [read $channel]
    close $channel
    set copies [lsort [lmap {match copy} [regexp -all -inline -line {^\s*stt_part\s+(\S+)\s*\(} $text] { set copy }]]
    set linked [lmap copy $copies { if {![llength [get_cells -quiet $copy/*]]} continue; set copy }]
    puts "readback: linked [llength $linked] partitions from the netlist ([join $linked {, }])"
    if {[llength $linked] != 8} {
        puts "readback: FAIL the top holds [llength $linked] linked partitions, not 8"
        incr findings
    }
    read_view spef anqing_stt_$corner.spef [list read_spef $views/anqing_stt_$corner.spef]
    foreach copy $linked {
        read_view spef "stt_part_$corner.spef under $copy" [list read_spef -path $copy $views/stt_part_$corner.spef]
    }
} elseif {$context eq "partition"} {
    read_view spef stt_part_$corner.spef [list read_spef $views/stt_part_$corner.spef]
}

# Count loaded nets without parasitics
# A driver whose net has no load is passed over, as the extraction passes it
# over. The loads are counted across the module hierarchy, since a net may end
# at a module port that nothing inside reads.
if {$context ne "abstract"} {
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    set unannotated 0
    set partial 0
    set section ""
    foreach line [split $annotation \n] {
        if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count partially]} {
            set section [expr {$partially eq "" ? "whole" : "partial"}]
            continue
        }
        set name [string trim $line]
        if {$name eq ""} continue
        if {$section eq "partial"} {
            incr partial
            if {$partial <= 10} { puts "readback: FAIL partly annotated net at $name" }
            continue
        }
        set driver [get_pins -quiet $name]
        if {![llength $driver]} {
            set driver [get_ports -quiet $name]
        }
        set net [get_nets -quiet -of_objects $driver]
        if {![llength $net]} continue
        set pins [get_pins -quiet -of_objects $net]
        set loaded [expr {[llength $pins] > [llength [get_pins -quiet $name]]}]
        if {$loaded && [llength [get_pins -quiet -of_objects $net -filter "is_hierarchical == true"]]} {
            with_output_to_variable report { report_net [get_full_name $net] }
            set loaded [expr {![regexp {Number of loads: 0\M} $report]}]
        }
        if {$loaded} {
            incr unannotated
            if {$unannotated <= 10} { puts "readback: FAIL no parasitics on the loaded net of $name" }
        }
    }
    puts "readback: parasitics missing on $unannotated loaded nets, partly on $partial"
    incr findings [expr {$unannotated + $partial}]
}

# Read each mode's constraints, each mode on its own
if {$context ne "abstract"} {
    foreach mode {func shift} {
        set_mode $mode
        read_view sdc ${level}_$mode.sdc [list read_sdc $views/${level}_$mode.sdc]
        puts "readback: mode $mode has clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]"
    }
}

puts "readback: $context $corner findings $findings"
exit [expr {$findings ? 1 : 0}]
