# Flow settings shared by every level

set level $::env(FLOW_LEVEL)
set build_dir $::env(FLOW_BUILD)
set_thread_count $::env(FLOW_THREADS)
file mkdir $build_dir/reports

source flow/common/kit.tcl
source flow/$level/setup.tcl

# Read LEF and slow-corner Liberty of the cells and macros
proc read_libraries {} {
    read_lef $::tech_lef
    foreach vt $::cell_vts {
        read_lef [cell_lef $vt]
    }
    foreach macro $::macro_masters {
        read_lef [macro_lef $macro]
    }
    foreach vt $::cell_vts {
        foreach lib [cell_liberty $vt] { read_liberty $lib }
    }
    foreach macro $::macro_masters {
        read_liberty [macro_liberty $macro]
    }
}

# Source a tool hook of this name, where the tool has one
proc run_hook {name} {
    if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/$name.tcl]} {
        puts "flow: hook $name"
        uplevel #0 [list source $::env(FLOW_HOOKS)/$name.tcl]
    }
}

# Read the constraints and wire values; a name that matches nothing stops the stage
proc read_constraints {} {
    tee -variable text [list read_sdc $::flow_sdc]
    if {[regexp -line {^.*not found.*$} $text line]} {
        error "constraints: $line"
    }
    source $::rc_script
    set_dont_use $::dont_use_cells
    run_hook constraints
}

# Open the database of an earlier stage with its constraints
proc open_stage {name} {
    puts "flow: opening $name"
    read_libraries
    read_db $::build_dir/$name.odb
    read_constraints
}

# Save a stage as database and DEF
proc save_stage {name} {
    puts "flow: saving $name"
    write_db $::build_dir/$name.odb
    write_def $::build_dir/$name.def
}

# Stop on an open path, a misplaced macro or a cell off the supplies
# Once the port delays count from a reference pin, the layout tool lists every
# input that drives nothing among the unconstrained endpoints, which OpenROAD
# does not, so those inputs are passed over here.
proc check_stage {} {
    set block [ord::get_db_block]
    # An asynchronous input under a delay bound has no input delay, so that check is left out.
    tee -variable text {check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks}
    set unloaded {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] eq "INPUT" && ($net eq "NULL" || ![llength [$net getITerms]])} { lappend unloaded [$bterm getName] }
    }
    set passed 0
    set section ""
    foreach line [split $text \n] {
        if {[regexp {^Warning: There (is|are) \d+ unconstrained endpoints?} $line]} {
            set section endpoints
            continue
        }
        if {$section eq "endpoints" && [regexp {^\s+(\S+)$} $line -> name]} {
            if {$name ni $unloaded} { error "check: unconstrained endpoint $name" }
            incr passed
            continue
        }
        set section ""
        if {[regexp {^(Warning: |\[(WARNING|ERROR) STA-)} $line]} { error "check: $line" }
    }
    set core [$block getCoreArea]
    set unpowered {}
    set macros {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend unpowered [$inst getName]
                break
            }
        }
        if {[[$inst getMaster] isBlock]} { lappend macros $inst }
    }
    if {[llength $unpowered]} {
        error "check: [llength $unpowered] cells with an open supply pin, such as [lindex $unpowered 0]"
    }
    foreach macro $macros {
        set box [$macro getBBox]
        if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
            error "check: macro [$macro getName] is [$macro getPlacementStatus]"
        }
        if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
            error "check: macro [$macro getName] lies outside the core"
        }
        foreach other $macros {
            set second [$other getBBox]
            if {$other ne $macro && [$box xMin] < [$second xMax] && [$second xMin] < [$box xMax]
                && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
                error "check: macros [$macro getName] and [$other getName] overlap"
            }
        }
    }
    puts "flow: constraints, supplies and macros checked, $passed inputs that drive nothing passed over"
}

# Scan twin of a plain flop master, or empty
proc scan_twin {master} {
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> size vt]} {
        return SDFHx${size}_ASAP7_75t_$vt
    }
    return ""
}

# Registers: sequential cells other than clock gates, looked up once a master
proc is_register {master} {
    set name [$master getName]
    if {![info exists ::register_masters($name)]} {
        set ::register_masters($name) [expr {![$master isBlock] && [$master isSequential]
            && ![get_property [lindex [get_lib_cells $name] 0] is_clock_gate]}]
    }
    return $::register_masters($name)
}

# Add repair cells to a fence group when every cell they connect to is in it
# Repair puts its new cells in no group, and the legalizer would push them out of an exclusive fence.
proc adopt_fenced_cells {} {
    set block [ord::get_db_block]
    set adopted 0
    set changed 1
    while {$changed} {
        set changed 0
        foreach inst [$block getInsts] {
            if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
            set groups {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
                if {[llength [$net getBTerms]]} { set groups {{}}; break }
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {$neighbour ne $inst} { lappend groups [$neighbour getGroup] }
                }
            }
            set groups [lsort -unique $groups]
            if {[llength $groups] == 1 && [lindex $groups 0] ne "NULL" && [lindex $groups 0] ne ""} {
                [lindex $groups 0] addInst $inst
                incr adopted
                set changed 1
            }
        }
    }
    puts "flow: $adopted repair cells joined their fence"
}

# Hierarchical paths of the module instances whose master matches a pattern
proc module_paths {pattern} {
    set paths {}
    foreach modinst [[ord::get_db_block] getModInsts] {
        if {[string match $pattern [[$modinst getMaster] getName]]} {
            lappend paths [$modinst getHierarchicalName]
        }
    }
    return $paths
}

# Leaf instances of the module instances whose master matches a pattern
proc module_leaves {pattern} {
    set leaves {}
    foreach modinst [[ord::get_db_block] getModInsts] {
        if {[string match $pattern [[$modinst getMaster] getName]]} {
            lappend leaves {*}[[$modinst getMaster] getLeafInsts]
        }
    }
    return $leaves
}

# Core area and the share that cells and macros take, fill left out
proc utilization {} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} continue
        set used [expr {$used + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    }
    return [list $core_area $used [expr {100.0 * $used / $core_area}]]
}

# Cells, registers and area of each module instance under the top
proc report_modules {name} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set file $::build_dir/reports/${name}_modules.rpt
    set channel [open $file w]
    puts $channel [format "%-28s %-20s %8s %9s %10s" instance module cells registers "area um2"]
    set rows {}
    foreach modinst [[$block getTopModule] getChildren] {
        set module [regsub {\$.*$} [[$modinst getMaster] getName] ""]
        lappend rows [list [$modinst getName] $module [[$modinst getMaster] getLeafInsts]]
    }
    lappend rows [list (top) $::top [[$block getTopModule] getInsts]]
    set total_cells 0
    set total_registers 0
    foreach row [lsort -index 0 $rows] {
        lassign $row instance module insts
        set cells 0
        set registers 0
        set area 0.0
        foreach inst $insts {
            set master [$inst getMaster]
            if {[$master isBlock] || [$master getType] ne "CORE"} continue
            incr cells
            if {[is_register $master]} { incr registers }
            set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
        }
        incr total_cells $cells
        incr total_registers $registers
        puts $channel [format "%-28s %-20s %8d %9d %10.1f" $instance $module $cells $registers $area]
    }
    puts $channel [format "%-28s %-20s %8d %9d" total "" $total_cells $total_registers]
    close $channel
    puts "flow: $total_cells cells, $total_registers registers, by module in $file"
}

# Timing and size figures of a stage, with the grouping loop on its own
# The loop's slack is given without the margin that protect_loop adds.
proc report_stage {name} {
    set file $::build_dir/reports/${name}_timing.rpt
    report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $file
    report_checks -path_delay min -group_path_count 3 -digits 1 >> $file
    set loop [loop_registers]
    report_checks -path_delay max -from $loop -to $loop -group_path_count 3 -digits 1 > $::build_dir/reports/${name}_loop.rpt
    set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set loop_path [lindex [find_timing_paths -from $loop -to $loop -path_delay max] 0]
    set loop_slack [expr {$loop_path eq "" ? "none" : [format %.1f [expr {[sta::time_sta_ui [$loop_path slack]] + $::loop_margin}]]}]
    lassign [utilization] core_area used percent
    set figures [format "stage %s wns %.1f tns %.1f hold %.1f loop %s area %.0f core %.0f utilization %.1f" \
        $name $wns $tns $hold $loop_slack $used $core_area $percent]
    puts "flow: $figures"
    set channel [open $::build_dir/reports/${name}_figures.txt w]
    puts $channel $figures
    set scenes [lmap scene [sta::scenes] { $scene name }]
    if {[llength $scenes] > 1} {
        foreach scene $scenes {
            set line [format "corner %s setup wns %.1f tns %.1f hold wns %.1f tns %.1f" $scene \
                [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
                [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
            puts "flow: $line"
            puts $channel $line
        }
    }
    close $channel
}

# Kind of a repeater master: buffer, inverter, or empty for any other cell, looked up once a master
proc repeater_kind {master} {
    set name [$master getName]
    if {![info exists ::repeater_kinds($name)]} {
        set cell [lindex [get_lib_cells -quiet $name] 0]
        set kind ""
        if {$cell ne "" && [get_property $cell is_buffer]} { set kind buffer }
        if {$cell ne "" && [get_property $cell is_inverter]} { set kind inverter }
        set ::repeater_kinds($name) $kind
    }
    return $::repeater_kinds($name)
}

# Input and output pins of a repeater
proc repeater_pins {inst} {
    set input ""
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal]} { set output $iterm } elseif {[$iterm isInputSignal]} { set input $iterm }
    }
    return [list $input $output]
}

# Next scan input or scan output behind a net, through buffers and inverters: {kind instance inversions}
proc scan_successor {net out_port} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $out_port} { lappend found [list port "" 0] }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI" && [is_register [$inst getMaster]]} {
            lappend found [list flop $inst 0]
            continue
        }
        set kind [repeater_kind [$inst getMaster]]
        if {$kind eq ""} continue
        set output [[lindex [repeater_pins $inst] 1] getNet]
        if {$output eq "NULL"} continue
        foreach next [scan_successor $output $out_port] {
            lassign $next what where inversions
            lappend found [list $what $where [expr {$inversions + ($kind eq "inverter")}]]
        }
    }
    return $found
}

# Scan chains as the netlist holds them: {index in out flops inversions} for each pair of scan ports
# Every flop counts as one inversion, since the scan flops have only an inverted output.
proc trace_scan_chains {} {
    set block [ord::get_db_block]
    set chains {}
    set index 0
    foreach in_port $::scan_in_ports out_port $::scan_out_ports {
        set net [[$block findBTerm $in_port] getNet]
        set flops {}
        set inversions 0
        set visited [dict create]
        while {1} {
            set next [scan_successor $net $out_port]
            if {[llength $next] != 1} {
                error "scan: chain $index leads from net [$net getName] to [llength $next] scan inputs or outputs"
            }
            lassign [lindex $next 0] kind inst inverted
            incr inversions $inverted
            if {$kind eq "port"} break
            if {[dict exists $visited $inst]} { error "scan: chain $index passes [$inst getName] twice" }
            dict set visited $inst 1
            lappend flops $inst
            incr inversions
            set net [[$inst findITerm QN] getNet]
        }
        lappend chains [list $index $in_port $out_port $flops $inversions]
        incr index
    }
    return $chains
}

# Write the chains as the scan shift simulation reads them
proc write_scan_chains {chains file} {
    set channel [open $file w]
    foreach chain $chains {
        lassign $chain index in_port out_port flops inversions
        puts $channel "chain $index in $in_port out $out_port length [llength $flops] inversions $inversions"
        foreach inst $flops {
            puts $channel "  [$inst getName]"
        }
        puts "scan: chain $index $in_port to $out_port, [llength $flops] flops, $inversions inversions"
    }
    close $channel
}

# Read LEF, and the Liberty of each named corner into a scene of its own
proc read_corner_libraries {corners} {
    define_corners {*}$corners
    read_lef $::tech_lef
    foreach vt $::cell_vts {
        read_lef [cell_lef $vt]
    }
    foreach macro $::macro_masters {
        read_lef [macro_lef $macro]
    }
    foreach corner $corners {
        set process [dict get $::corner_process $corner]
        set files {}
        foreach vt $::cell_vts {
            lappend files {*}[cell_liberty_at $vt $process]
        }
        foreach macro $::macro_masters {
            lappend files [macro_liberty_at $macro $corner]
        }
        foreach lib $files {
            read_liberty -corner $corner $lib
        }
        set ::corner_libraries($corner) $files
    }
}

# Open the database of an earlier stage at the named corners, with its constraints
proc open_stage_at {name corners} {
    puts "flow: opening $name at [join $corners {, }]"
    read_corner_libraries $corners
    read_db $::build_dir/$name.odb
    read_constraints
}

# Registers of the grouping loop
set loop_margin 0
proc loop_registers {} {
    set loop {}
    foreach path [module_paths $::fence_module] {
        foreach register $::loop_registers { lappend loop {*}[get_cells $path/$register*] }
    }
    return $loop
}

# Hold the grouping loop to its own setup target in the repairs that follow
# The ECO adds logic to the loop after the netlist is frozen, so the loop keeps
# that much slack. A hook that sets a margin on the loop's paths records it in
# loop_margin, which the stage reports take off again.
proc protect_loop {} {
    set ::loop_margin 0
    if {![llength $::loop_registers]} return
    run_hook loop_margin
    puts "flow: grouping loop held to $::loop_margin ps of setup slack in repair"
}

# Skew and latency of the built tree at each corner
proc report_clock_tree {name} {
    set file $::build_dir/reports/${name}_clock.rpt
    set channel [open $file w]
    foreach scene [lmap scene [sta::scenes] { $scene name }] {
        puts $channel "corner $scene"
        with_output_to_variable text { report_clock_skew -scenes $scene -digits 1 }
        puts $channel $text
        with_output_to_variable text { report_clock_skew -hold -scenes $scene -digits 1 }
        puts $channel $text
        with_output_to_variable text { report_clock_latency -scenes $scene -digits 1 }
        puts $channel $text
    }
    close $channel
    puts "flow: clock tree of $name in $file"
}

# Read the constraints of every mode, each timed at the corners of the session
# The first mode takes over the session's default mode and its scenes, and every
# other mode gets a scene of its own at each corner, so that repairs see them all.
# A mode's scenes are defined before its constraints are read, so that its port
# delays count from the mean clock arrival in its own scenes too.
proc read_mode_constraints {} {
    set first [lindex $::flow_modes 0]
    set sdc $::flow_sdc
    foreach {mode ::flow_sdc} $::flow_modes {
        set_mode $mode
        if {$mode ne $first} {
            set scenes [lmap scene [sta::scenes] { $scene name }]
            foreach corner [array names ::corner_libraries] {
                if {"${mode}_$corner" ni $scenes} {
                    define_scene ${mode}_$corner -mode $mode -liberty $::corner_libraries($corner)
                }
            }
        }
        read_constraints
        if {[info exists ::clock_tree_built] && $::clock_tree_built} {
            set_propagated_clock [all_clocks]
        }
    }
    set ::flow_sdc $sdc
    set_mode $first
}

# Open the database of an earlier stage at the named corners, in every mode
proc open_stage_modes {name corners} {
    puts "flow: opening $name at [join $corners {, }] in modes [join [dict keys $::flow_modes] {, }]"
    read_corner_libraries $corners
    read_db $::build_dir/$name.odb
    read_mode_constraints
}

# Check the routing against the rules and count the violations
proc count_route_violations {file} {
    drt::check_drc -output_file $file
    set channel [open $file]
    set count [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
    return $count
}

# Signal nets that a checker's report names
proc marked_nets {file} {
    set block [ord::get_db_block]
    set channel [open $file]
    set nets {}
    foreach {match name} [regexp -all -inline {net:(\S+)} [read $channel]] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL" && $net ni $nets} {
            lappend nets $net
        }
    }
    close $channel
    return $nets
}

# Count the checker's violations, and route the signal nets that it marks once
# more from their global routes
proc reroute_marked_nets {check_file drc_file} {
    set violations [count_route_violations $check_file]
    if {$violations > 0} {
        set nets [marked_nets $check_file]
        puts "flow: $violations routing violations after repair, on [llength $nets] signal nets"
        global_route -start_incremental
        foreach net $nets {
            odb::dbWire_destroy [$net getWire]
        }
        global_route -end_incremental
        detailed_route -output_drc $drc_file
        set violations [count_route_violations $check_file]
    }
    puts "flow: $violations routing violations"
}

# Extract the routed wires, keep them as SPEF and time them
# Where the level recounts its port delays, the modes are read again, so that
# each mode's port delays count from the mean clock arrival on the extracted wires.
proc time_extracted {file} {
    extract_parasitics -ext_model_file $::extraction_rules
    write_spef $file
    read_spef $file
    if {$::recount_port_delays} {
        read_mode_constraints
    }
}

# Paths and limit violators of each scene
proc report_scene_checks {name} {
    foreach scene [lmap scene [sta::scenes] { $scene name }] {
        set file $::build_dir/reports/${name}_${scene}.rpt
        report_checks -scene $scene -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $file
        report_checks -scene $scene -path_delay min -group_path_count 5 -digits 1 >> $file
        report_check_types -scene $scene -max_slew -max_capacitance -max_fanout -violators >> $file
    }
}

# Worst path of the grouping loop at the slow corner
proc report_loop_slack {name} {
    set loop [loop_registers]
    set loop_path [lindex [find_timing_paths -scene slow -from $loop -to $loop -path_delay max] 0]
    puts [format "flow: grouping loop slack %.1f at the slow corner in %s, from %s to %s" \
        [sta::time_sta_ui [$loop_path slack]] $name [get_full_name [$loop_path startpoint]] [get_full_name [$loop_path pin]]]
}
