# Parasitics of a routed level for the hand-off

set level $::env(HANDOFF_LEVEL)
set folder $::env(HANDOFF_DIR)
set work $::env(HANDOFF_WORK)
set platform_dir $::env(PLATFORM_DIR)
puts "handoff: extracting $level"

# Read the routed layout from its DEF
foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
}
read_def $folder/$level.def

# Give each cut layer the platform's via resistance
# The technology LEF has none, and the platform states them in kohm, the
# Liberty unit, where the database wants ohms.
set channel [open $platform_dir/setRC.tcl]
foreach line [split [read $channel] \n] {
    if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> via resistance]} {
        [[ord::get_db_tech] findLayer $via] setResistance [expr {$resistance * 1000.0}]
        puts "handoff: $via [format %.1f [expr {$resistance * 1000.0}]] ohm"
    }
}
close $channel

# Extract with the kit's rules, which hold one corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $work/$level.spef
foreach corner {slow typical fast} {
    file copy -force $work/$level.spef $folder/${level}_$corner.spef
}
puts "handoff: wrote ${level}_slow.spef, ${level}_typical.spef and ${level}_fast.spef, all three alike"
