# Hand-off constraints beside sign-off's, one level, mode and corner a session

source flow/common/setup.tcl
set views $::env(CONSTRAINTS_VIEWS)
set mode $::env(CONSTRAINTS_MODE)
set corner $::env(CONSTRAINTS_CORNER)
set reference $::env(CONSTRAINTS_SIGNOFF)
set out $build_dir
puts "constraints: $level $mode at the $corner corner"

# Read the libraries of this corner, the partition's views at the top
read_corner_libraries [list $corner]
set libraries $corner_libraries($corner)

# Read the routed database with one scene for each set of constraints
# The parasitics are read once both scenes stand, so that both get them.
read_db $views/$level.odb
set_mode signoff
set_mode handoff
define_scene handoff -mode handoff -liberty $libraries
read_spef $views/${level}_$corner.spef
run_hook plain_timing
set ::clock_tree_built 1

# Read sign-off's constraints, as its run wrote them or from the repository
# The run writes its constraints in ns, the kit's libraries are in ps.
set_mode signoff
if {[string match *.sdc $reference]} {
    set_cmd_units -time ns -capacitance fF
    tee -variable text [list read_sdc $reference]
    set_cmd_units -time ps -capacitance fF
} else {
    tee -variable text [list read_sdc sdc/${level}_$mode.sdc]
}
set_propagated_clock [all_clocks]
set channel [open $out/signoff_read.log w]
puts $channel $text
close $channel

# Read the hand-off constraints in their own mode
set_mode handoff
tee -variable text [list read_sdc $views/${level}_$mode.sdc]
set_propagated_clock [all_clocks]
set channel [open $out/handoff_read.log w]
puts $channel $text
close $channel

# Write both back in the same units, and the clock arrival at each reference register
foreach side {signoff handoff} {
    write_sdc -mode $side -digits 6 $out/$side.sdc
    set channel [open $out/$side.sdc]
    set text [read $channel]
    close $channel
    set scene [expr {$side eq "signoff" ? $corner : "handoff"}]
    set latencies [open $out/${side}_latency.txt w]
    set seen {}
    foreach {match clock pin} [regexp -all -inline {\-clock \[get_clocks \{(\S+)\}\] \S+ -add_delay -reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
        if {"$clock $pin" in $seen} continue
        lappend seen "$clock $pin"
        with_output_to_variable arrival { report_arrival -scene $scene -digits 3 [get_pins $pin] }
        if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $arrival -> early late]} {
            error "constraints: no rising $clock arrival at $pin in $side"
        }
        puts $latencies "$clock $pin $early $late"
        puts "constraints: $side $clock reference $pin early $early late $late"
    }
    close $latencies
}
puts "constraints: written"
