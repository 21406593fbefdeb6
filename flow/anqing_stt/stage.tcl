# anqing_stt stage helpers

source flow/anqing_stt/closure.tcl

# Liberty of the partition at a corner, from the views that the make rules chose
proc part_liberty {corner} {
    return $::env(PART_VIEWS)/stt_part_$corner.lib
}

# Read LEF, and each corner's Liberty into a scene of its own, the partition's view of that corner included
proc read_top_libraries {corners} {
    define_corners {*}$corners
    read_lef $::tech_lef
    foreach vt $::cell_vts {
        read_lef [cell_lef $vt]
    }
    read_lef $::env(PART_LEF)
    foreach corner $corners {
        set files {}
        foreach vt $::cell_vts {
            lappend files {*}[cell_liberty_at $vt [dict get $::corner_process $corner]]
        }
        lappend files [part_liberty $corner]
        foreach lib $files {
            read_liberty -corner $corner $lib
        }
        set ::corner_libraries($corner) $files
    }
    puts "flow: partition views from $::env(PART_VIEWS) ($::env(PART_VIEW_KIND))"
}

# Read the constraints of every mode, each timed at every corner
# The first mode takes over the default scenes, and every other mode gets a
# scene of its own at each corner, named after both. A mode's scenes must stand
# before its constraints are read, since the port delays count from the mean
# clock arrival in the mode's own scenes.
proc read_top_modes {} {
    set corners [array names ::corner_libraries]
    set first [lindex $::flow_modes 0]
    set main_sdc $::flow_sdc
    foreach {mode ::flow_sdc} $::flow_modes {
        set_mode $mode
        if {$mode ne $first} {
            set scenes [lmap scene [sta::scenes] { $scene name }]
            foreach corner $corners {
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
    set ::flow_sdc $main_sdc
    set_mode $first
}

# Extract the routed wires, time them in every scene and read the modes again
# Each mode's port delays then count from the mean clock arrival on the
# extracted wires.
proc time_routed_top {file} {
    time_extracted $file
    read_top_modes
}

# Open an earlier stage at several corners and in every mode
proc open_top_stage {name corners} {
    puts "flow: opening $name at [join $corners {, }] in modes [join [dict keys $::flow_modes] {, }]"
    read_top_libraries $corners
    read_db $::build_dir/$name.odb
    read_top_modes
}

# Stop on an open path, a cell off the supplies or a partition that moved
# Once the port delays count from a reference pin, the layout tool lists every
# input that drives nothing among the unconstrained endpoints, which OpenROAD
# does not, so those inputs are passed over here.
proc check_top_stage {} {
    set block [ord::get_db_block]
    tee -variable text {check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks}
    set unloaded {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] eq "INPUT" && ($net eq "NULL" || ![llength [$net getITerms]])} { lappend unloaded [$bterm getName] }
    }
    set passed 0
    set section ""
    foreach line [split $text \n] {
        if {[regexp {^Warning: There are \d+ unconstrained endpoints} $line]} {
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
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                error "check: [$inst getName] has an open supply pin"
            }
        }
        if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            error "check: partition [$inst getName] is [$inst getPlacementStatus]"
        }
    }
    puts "flow: constraints and supplies checked, $passed inputs that drive nothing passed over"
}

# Setup and hold of every scene, printed and added to the stage's figures
proc report_scenes {name} {
    set channel [open $::build_dir/reports/${name}_figures.txt a]
    foreach scene [lmap scene [sta::scenes] { $scene name }] {
        set line [format "scene %s setup wns %.1f tns %.1f hold wns %.1f tns %.1f (%s partition views)" $scene \
            [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
            [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene] $::env(PART_VIEW_KIND)]
        puts "flow: $line"
        puts $channel $line
        set file $::build_dir/reports/${name}_${scene}.rpt
        report_checks -scene $scene -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $file
        report_checks -scene $scene -path_delay min -group_path_count 5 -digits 1 >> $file
    }
    close $channel
}

# Routing violations that the router's checker finds, kept in a report
proc count_violations {file} {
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
proc reroute_marked_nets {file} {
    set violations [count_violations $file]
    if {$violations > 0} {
        set nets [marked_nets $file]
        puts "flow: $violations routing violations after repair, on [llength $nets] signal nets"
        global_route -start_incremental
        foreach net $nets {
            odb::dbWire_destroy [$net getWire]
        }
        global_route -end_incremental
        detailed_route -output_drc $::build_dir/reports/$::route_drc_report
        set violations [count_violations $file]
    }
    puts "flow: $violations routing violations"
}

# Skew and latency of each clock at every corner, the partitions' clock pins with their insertion delay
proc report_top_clocks {name} {
    set file $::build_dir/reports/${name}_clock.rpt
    set channel [open $file w]
    foreach scene [lmap scene [sta::scenes] { $scene name }] {
        if {[string match *_* $scene]} continue
        puts $channel "scene $scene"
        with_output_to_variable text { report_clock_skew -scenes $scene -digits 1 }
        puts $channel $text
        with_output_to_variable text { report_clock_skew -hold -scenes $scene -digits 1 }
        puts $channel $text
        with_output_to_variable text { report_clock_latency -scenes $scene -digits 1 }
        puts $channel $text
        foreach clock {core_clk fab_clk} {
            set times {}
            foreach pin [all_registers -clock $clock -clock_pins] {
                if {[get_property [$pin instance] is_macro]} continue
                lappend times [pin_arrival $pin $scene]
            }
            set line [format "scene %s %s registers %d latency %.1f to %.1f" $scene $clock [llength $times] \
                [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
            puts "flow: $line"
            puts $channel $line
        }
        foreach inst [get_cells -filter "ref_name == $::partition_master" *] {
            set pin [get_pins [get_full_name $inst]/core_clk]
            set line [format "scene %s %s core_clk pin %.1f" $scene [get_full_name $inst] [pin_arrival $pin $scene]]
            puts "flow: $line"
            puts $channel $line
        }
    }
    close $channel
}

# Mean clock latency of a clock's registers at a scene, in ps
proc mean_latency {clock scene} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[get_property [$pin instance] is_macro]} continue
        set total [expr {$total + [pin_arrival $pin $scene]}]
        incr count
    }
    return [expr {$total / $count}]
}

# Latest rising arrival of the clock at a pin, in ps
proc pin_arrival {pin scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    set latest 0.0
    foreach {match time} [regexp -all -inline {\^\) r \S+:(\S+)} $text] {
        set latest [expr {max($latest, $time)}]
    }
    return $latest
}

# Next scan link behind a net: a flop's scan input, a lock-up latch, a partition's scan input or the scan output
# Buffers and inverters are passed, and each inverter is counted.
proc scan_links {net out_port} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $out_port} { lappend found [list port "" "" 0] }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {[$master getName] eq $::partition_master && [string match scan_in* $pin]} {
            lappend found [list partition $inst $pin 0]
        } elseif {$pin eq "SI" && [is_register $master]} {
            lappend found [list flop $inst $pin 0]
        } elseif {$pin eq "D" && [$master getName] eq $::lockup_cell} {
            lappend found [list latch $inst $pin 0]
        } elseif {$pin eq "A" && [regexp {^(BUF|INV|HB)} [$master getName] -> kind]} {
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL"} continue
            foreach next [scan_links $output $out_port] {
                lassign $next what where into inversions
                lappend found [list $what $where $into [expr {$inversions + ($kind eq "INV")}]]
            }
        }
    }
    return $found
}

# Trace every top chain through the netlist: {index in out flops latches partition chain inversions_before inversions_after}
# A flop counts as one inversion, since the scan flops have only an inverted output.
proc trace_top_chains {} {
    set block [ord::get_db_block]
    set chains {}
    set index 0
    foreach in_port $::scan_in_ports out_port $::scan_out_ports {
        set net [[$block findBTerm $in_port] getNet]
        set flops {}
        set latches {}
        set partition ""
        set part_chain ""
        set before 0
        set after 0
        while {1} {
            set next [scan_links $net $out_port]
            if {[llength $next] != 1} {
                error "scan: chain $index leads from net [$net getName] to [llength $next] scan links"
            }
            lassign [lindex $next 0] kind inst pin inverted
            if {$partition eq ""} { incr before $inverted } else { incr after $inverted }
            if {$kind eq "port"} break
            switch $kind {
                flop {
                    if {$partition ne ""} { error "scan: chain $index has top flop [$inst getName] behind its partition" }
                    lappend flops $inst
                    incr before
                    set net [[$inst findITerm QN] getNet]
                }
                latch {
                    lappend latches $inst
                    set net [[$inst findITerm Q] getNet]
                }
                partition {
                    if {$partition ne ""} { error "scan: chain $index passes two partitions" }
                    regexp {\[(\d+)\]} $pin -> part_chain
                    set partition $inst
                    set net [[$inst findITerm scan_out\[$part_chain\]] getNet]
                }
            }
            if {$net eq "NULL"} { error "scan: chain $index ends open after [$inst getName]" }
        }
        if {$partition eq ""} { error "scan: chain $index passes no partition" }
        lappend chains [list $index $in_port $out_port $flops $latches [$partition getName] $part_chain $before $after]
        incr index
    }
    return $chains
}

# Write the top's own segments of the chains, which the partition's chains complete
proc write_scan_segments {chains file} {
    set channel [open $file w]
    foreach chain $chains {
        lassign $chain index in_port out_port flops latches partition part_chain before after
        puts $channel "segment $index in $in_port out $out_port length [llength $flops] inversions $before\
            partition $partition chain $part_chain inversions_after $after latches [llength $latches]"
        foreach inst $flops {
            puts $channel "  [$inst getName]"
        }
        puts "scan: chain $index $in_port, [llength $flops] top flops, [llength $latches] lock-up latches, $partition chain $part_chain, $out_port"
    }
    close $channel
}
