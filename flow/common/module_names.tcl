# Module names of a level

# Give every module of a netlist but the level's own the level's name in place
# of the design prefix, so that each level's netlist loads beside the others'.
# Both levels build modules from the same RTL, such as the clock gate, whose
# variants differ in their ports.
proc name_level_modules {netlist top} {
    set file [open $netlist]
    set text [read $file]
    close $file

    set renamed {}
    foreach {line name} [regexp -all -inline -line {^module\s+\\?([^\s(]+)} $text] {
        if {$name eq $top} continue
        if {![regsub {^stt_} $name "${top}_" new_name]} {
            set new_name ${top}_$name
        }
        dict set renamed $name $new_name
    }

    set lines {}
    foreach line [split $text \n] {
        if {[regexp {^(\s*(?:module\s+)?)(\\?)([^\s(]+)(.*)$} $line -> head escape name tail]
                && [dict exists $renamed $name]} {
            set line "$head$escape[dict get $renamed $name]$tail"
        }
        lappend lines $line
    }

    set file [open $netlist w]
    puts -nonewline $file [join $lines \n]
    close $file
    puts "synth: [dict size $renamed] modules named after $top"
}
