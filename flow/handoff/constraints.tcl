# Stand-alone constraints of a routed level for the hand-off

source flow/common/setup.tcl
set mode $::env(HANDOFF_MODE)
set folder $::env(HANDOFF_DIR)
set corners {slow typical fast}
puts "handoff: $top constraints of mode $mode"

# Read every corner's libraries, the routed layout and its parasitics
read_corner_libraries $corners
read_db $folder/$top.odb
foreach corner $corners {
    read_spef -corner $corner $folder/${top}_$corner.spef
}
run_hook plain_timing

# Read the mode's constraints as sign-off reads them, after the clock tree
# With every corner loaded, each port delay counts from the one register whose
# clock arrival lies nearest the mean at all three corners.
set ::clock_tree_built 1
tee -variable text [list read_sdc sdc/${top}_$mode.sdc]
if {[regexp -line {^.*(WARNING|ERROR).*$} $text line]} {
    error "handoff: $line"
}
set_propagated_clock [all_clocks]

# Write them out with every value resolved
# The writer names the slow library in each driving cell, which would drive
# the ports with the slow buffer at every corner, so that name is dropped.
set written $build_dir/${top}_$mode.sdc
write_sdc -digits 6 $written
set channel [open $written]
set text [read $channel]
close $channel
set lines [list "# $top constraints of mode $mode, [file tail $folder] revision" \
    "# Written after the clock tree from sdc/${top}_$mode.sdc, which gives the reason for each exception."]
foreach line [split $text \n] {
    if {[string match "set_driving_cell *" $line]} {
        regsub { -library \S+} $line {} line
    }
    lappend lines $line
}
set channel [open $folder/${top}_$mode.sdc w]
puts -nonewline $channel [join $lines \n]
close $channel
foreach clock [all_clocks] {
    puts "handoff: clock [get_name $clock] period [get_property $clock period]"
}
puts "handoff: wrote ${top}_$mode.sdc"

# Report each clock's reference register and its arrival at every corner
set channel [open $build_dir/${top}_${mode}_latency.txt w]
foreach {match clock pin} [regexp -all -inline {\-clock \[get_clocks \{(\S+)\}\] \S+ -add_delay -reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
    if {[info exists seen($clock,$pin)]} continue
    set seen($clock,$pin) 1
    foreach corner $corners {
        with_output_to_variable arrival { report_arrival -scene $corner -digits 1 [get_pins $pin] }
        if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $arrival -> early late]} {
            error "handoff: no rising $clock arrival at $pin"
        }
        set line "reference $clock $corner $pin early $early late $late"
        puts "handoff: $line"
        puts $channel $line
    }
}
close $channel
