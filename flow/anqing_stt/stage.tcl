# anqing_stt stage helpers

source flow/anqing_stt/report.tcl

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
# The top's chains pass a partition, so this takes the place of the common tracing.
# A flop counts as one inversion, since the scan flops have only an inverted output.
proc trace_scan_chains {} {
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
proc write_scan_chains {chains file} {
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
