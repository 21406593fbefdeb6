# Flat timing of the top and its partitions

source flow/common/kit.tcl
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set_thread_count $::env(FLAT_THREADS)
file mkdir $out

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
set part [level_settings stt_part {cell_vts macro_masters loop_registers}]
set top [level_settings anqing_stt {cell_vts}]

# Read the cells and SRAMs at this corner alone
# The FF corner ships a second release of one cell family with the same cells,
# so only the first file of each family is read.
set process [dict get {slow SS typical TT fast FF} $corner]
foreach vt [lsort -unique [concat [dict get $part cell_vts] [dict get $top cell_vts]]] {
    set families {}
    foreach lib [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}VT_${process}_nldm_*.lib*]] {
        regexp {^asap7sc7p5t_([A-Z]+)_} [file tail $lib] -> family
        if {[string match *FAKE* $lib] || $family in $families} continue
        lappend families $family
        read_liberty $lib
    }
}
foreach macro [dict get $part macro_masters] {
    read_liberty [macro_liberty $macro]
}

# Link the top with the partition's netlist
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_PART_NETLIST)
link_design anqing_stt
set copies [lsort [lmap cell [get_cells -filter "ref_name == stt_part" *] { get_full_name $cell }]]
if {[llength $copies] != 8} {
    error "flat: the top holds [llength $copies] partition copies, not 8"
}
foreach copy $copies {
    if {![llength [get_cells -quiet $copy/*]]} {
        error "flat: $copy is empty, so the partition's netlist did not link"
    }
}
puts "flat: linked [join $copies {, }]"

# Read the top's parasitics, then the partition's below each copy
read_spef $::env(FLAT_TOP_SPEF)
foreach copy $copies {
    read_spef -path $copy $::env(FLAT_PART_SPEF)
}

# Count loaded nets that have no parasitics
# A driver whose net holds no load is left out, as the extraction leaves it out.
set figures [open $out/figures.txt w]
puts $figures "session $mode $corner"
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
        puts "flat: partly annotated $name"
        continue
    }
    set driver [get_pins -quiet $name]
    if {![llength $driver]} {
        set driver [get_ports -quiet $name]
    }
    if {![llength $driver]} {
        error "flat: the driver $name of the annotation report is not in the design"
    }
    set net [get_nets -quiet -of_objects $driver]
    if {[llength $net] && [llength [get_pins -of_objects $net]] > [llength [get_pins -quiet $name]]} {
        incr unannotated
        puts "flat: no parasitics on the loaded net of $name"
    }
}
puts $figures "parasitics unannotated $unannotated partial $partial"

# Read the mode's constraints with the clock trees built
# The top's port budgets count from the mean clock arrival at its own
# registers, as its own sign-off sees them with each partition as one block.
# The partitions' registers are therefore kept out of that mean while the
# constraints are read.
set ::clock_tree_built 1
rename all_registers all_registers_flat
proc all_registers {args} {
    lmap object [all_registers_flat {*}$args] {
        if {[lindex [split [get_full_name $object] /] 0] in $::copies} continue
        set object
    }
}
read_sdc sdc/anqing_stt_$mode.sdc
rename all_registers {}
rename all_registers_flat all_registers
set_propagated_clock [all_clocks]

# Count unclocked registers, open endpoints and loops
# Every endpoint that either level times alone must be timed here too. A
# netlist read from Verilog counts an input port that drives nothing as an
# open endpoint, which a layout database does not, so those ports are left out.
with_output_to_variable text {
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
}
set channel [open $out/check_setup.rpt w]
puts $channel $text
close $channel
set findings {}
set listing 0
foreach line [split $text \n] {
    if {[regexp {^Warning: There are \d+ unconstrained endpoints} $line]} {
        set listing 1
        continue
    }
    if {$listing && [regexp {^\s+(\S+)$} $line -> name]} {
        set port [get_ports -quiet $name]
        if {[llength $port] && [get_property $port direction] eq "input"
            && ![llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]]} continue
        lappend findings "unconstrained endpoint $name"
        continue
    }
    set listing 0
    if {[regexp {^(Warning: |\[(WARNING|ERROR) STA-)} $line]} {
        lappend findings $line
    }
}
foreach finding [lrange $findings 0 19] {
    puts "flat: $finding"
}
puts $figures "constraints findings [llength $findings]"

# Derate the partition's SRAMs as its own constraints do
# Their views are typical only, and the top's constraints name no SRAM.
foreach macro [dict get $part macro_masters] {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# Slack of the whole design
foreach {check side} {setup max hold min} {
    puts $figures [format "slack %s wns %.1f tns %.1f" $check [worst_slack -$side] [total_negative_slack -$side]]
    report_checks -path_delay $side -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out/$check.rpt
}
puts "flat: $mode $corner setup [format %.1f [worst_slack -max]] hold [format %.1f [worst_slack -min]]"

# Figures of one path: slack, startpoint and endpoint
proc path_figures {end} {
    if {$end eq ""} {
        return "none"
    }
    format "%.1f %s %s" [get_property $end slack] [get_full_name [get_property $end startpoint]] \
        [get_full_name [get_property $end endpoint]]
}

# Worst paths across the partitions' borders, over all copies and in each
set border [get_pins [lmap copy $copies { string cat $copy /* }]]
foreach {check side} {setup max hold min} {
    set ends [find_timing_paths -through $border -path_delay $side -group_path_count 10 \
        -endpoint_path_count 1 -sort_by_slack]
    foreach end [lrange $ends 0 9] {
        puts $figures "border $check [path_figures $end]"
    }
    report_checks -through $border -path_delay $side -group_path_count 5 -endpoint_path_count 1 \
        -fields {slew cap fanout} -digits 1 > $out/border_$check.rpt
    foreach copy $copies {
        set end [lindex [find_timing_paths -through [get_pins $copy/*] -path_delay $side] 0]
        puts $figures "copy_border $check $copy [path_figures $end]"
    }
}

# Grouping loop of each copy
# The final netlists are flat, so the loop registers are found by name, and
# all of them must lie in one instance.
foreach copy $copies {
    set loop [get_cells -quiet [lmap register [dict get $part loop_registers] { string cat $copy /*/ $register * }]]
    set holders [lsort -unique [lmap cell $loop { file dirname [get_full_name $cell] }]]
    if {[llength $holders] != 1} {
        error "flat: the loop registers of $copy lie in [llength $holders] instances"
    }
    foreach {check side} {setup max hold min} {
        set end [lindex [find_timing_paths -from $loop -to $loop -path_delay $side] 0]
        puts $figures "loop $check $copy [path_figures $end]"
    }
}

# Worst paths that start and end in one copy, to set beside the partition's own sign-off
foreach cell [all_registers -cells] {
    dict lappend held [lindex [split [get_full_name $cell] /] 0] $cell
}
foreach copy $copies {
    foreach {check side} {setup max hold min} {
        set end [lindex [find_timing_paths -from [dict get $held $copy] -to [dict get $held $copy] -path_delay $side] 0]
        puts $figures "inside $check $copy [path_figures $end]"
    }
}

# Setup uncertainty of core_clk
# The port shares count it inside the partition, as the partition's own sign-off does.
with_output_to_variable text { report_checks -path_delay max -path_group core_clk -digits 3 }
if {![regexp -line {^\s*(-?[0-9.]+)\s+\S+\s+clock uncertainty} $text -> uncertainty]} {
    error "flat: no clock uncertainty on the worst core_clk path"
}
set uncertainty [expr {-$uncertainty}]
set period [get_property [get_clocks core_clk] period]
puts $figures [format "clock core_clk period %.1f uncertainty %.1f" $period $uncertainty]

# Reference register of each copy, whose clock arrives nearest the mean
# The partition's own constraints count its port budgets from this register,
# midway between early and late. SRAMs and clock gates are no sinks of the tree.
foreach copy $copies {
    dict set sinks $copy {}
}
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set copy [lindex [split [get_full_name $cell] /] 0]
    if {![dict exists $sinks $copy] || [get_property $cell ref_name] in [dict get $part macro_masters]} continue
    set gate 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        if {[get_property $output is_clock]} { set gate 1 }
    }
    if {$gate} continue
    dict lappend sinks $copy [list $pin [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]]
}
foreach copy $copies {
    set found [dict get $sinks $copy]
    if {![llength $found]} {
        error "flat: no register of $copy is clocked by core_clk"
    }
    set mean [expr {[tcl::mathop::+ {*}[lmap sink $found { lindex $sink 1 }]] / [llength $found]}]
    set ranked [lsort -real -index 0 [lsort -index 1 [lmap sink $found {
        list [expr {abs([lindex $sink 1] - $mean)}] [get_full_name [lindex $sink 0]] [lindex $sink 0]
    }]]]
    set reference [lindex $ranked 0 2]
    set early($copy) [get_property $reference arrival_min_rise]
    set late($copy) [get_property $reference arrival_max_rise]
    puts $figures [format "reference %s %s mean %.1f early %.1f late %.1f registers %d" $copy \
        [get_full_name $reference] $mean $early($copy) $late($copy) [llength $found]]
}

# Late-path value of a pin at its worse edge, or empty where the pin is not timed
proc pin_time {pin quantity pick} {
    set values {}
    foreach edge {rise fall} {
        set value [get_property $pin ${quantity}_max_$edge]
        if {[string is double -strict $value] && abs($value) < 1e20} {
            lappend values $value
        }
    }
    if {![llength $values]} {
        return ""
    }
    tcl::mathfunc::$pick {*}$values
}

# Inside and outside shares of each port of the budget table
# An input spends from its pin to the capturing register's setup check, counted
# from the reference register's late clock arrival, and an output from its
# launching register to the pin, counted from the early arrival with no
# reconvergence credit. Inside, outside and slack add up to the period.
set channel [open $::env(FLAT_BUDGET)]
set rows [split [string trim [read $channel]] \n]
close $channel
set row_index 0
foreach row $rows {
    lassign $row pattern direction
    set worst ""
    foreach copy $copies {
        foreach pin [get_pins -quiet -filter "direction == $direction" $copy/$pattern] {
            set name [get_full_name $pin]
            set arrival [pin_time $pin arrival max]
            set required [pin_time $pin required min]
            set slack [pin_time $pin slack min]
            if {$arrival eq "" || $required eq "" || $slack eq ""} {
                puts $figures "port $row_index $name $direction untimed"
                continue
            }
            if {$direction eq "input"} {
                set inside [expr {$period + $late($copy) - $required}]
                set outside [expr {$arrival - $late($copy)}]
            } else {
                set inside [expr {$arrival - $early($copy) + $uncertainty}]
                set outside [expr {$period + $early($copy) - $required - $uncertainty}]
            }
            puts $figures [format "port %d %s %s %.1f %.1f %.1f" $row_index $name $direction $inside $outside $slack]
            if {$worst eq "" || $inside > [lindex $worst 1]} {
                set worst [list $pin $inside]
            }
        }
    }
    if {$worst ne ""} {
        puts [format "flat: %s %s spends at most %.1f inside, at %s" $pattern $direction \
            [lindex $worst 1] [get_full_name [lindex $worst 0]]]
        report_checks -through [lindex $worst 0] -path_delay max -fields {slew cap fanout} -digits 1 \
            >> $out/budget.rpt
    }
    incr row_index
}

puts $figures "end"
close $figures
puts "flat: figures in $out/figures.txt"
