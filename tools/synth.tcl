# Synthesis of one level

set level $::env(FLOW_LEVEL)
set out_dir $::env(FLOW_BUILD)
source flow/common/kit.tcl
source flow/$level/setup.tcl
file mkdir $out_dir/reports
set_thread_count $::env(FLOW_THREADS)

# Read slow-corner libraries, macros last since the first file sets the units
foreach vt $cell_vts {
    foreach lib [cell_liberty $vt] {
        puts "synth: reading $lib"
        read_liberty $lib
    }
}
foreach macro $macro_masters {
    read_liberty [macro_liberty $macro]
}
set_dont_use $dont_use_cells

# Keep registers as written, so that later checks pair them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep the module borders for cell counts; logic is still optimised across them
if {$keep_hierarchy eq "all"} {
    set_keep_hierarchy -all -across
} else {
    set_keep_hierarchy {*}$keep_hierarchy
}

# Keep fenced modules whole, so that no logic of theirs moves into the parent
if {[llength $keep_borders]} {
    set_keep_hierarchy {*}$keep_borders
}

# Read the RTL
set includes {}
foreach dir $::env(SYNTH_INCLUDE) {
    lappend includes -include $dir
}
read_rtl -top $top {*}$includes {*}$::env(SYNTH_RTL)
link_design $top
read_sdc -read_dir /opt/signoff $flow_sdc

synthesize -effort medium -stages $out_dir/synth_stages
puts "synth: writing $out_dir/synth.v"
write_netlist $out_dir/synth.v
source flow/common/module_names.tcl
name_level_modules $out_dir/synth.v $top
write_register_record $out_dir/reports/synth_registers.txt

# Report cells by module, area and timing
report_results
report_cell_usage > $out_dir/reports/synth_cells_by_module.rpt
report_cell_usage -flat > $out_dir/reports/synth_cells.rpt
report_checks -path_count 10 > $out_dir/reports/synth_paths.rpt
report_estimate > $out_dir/reports/synth_estimate.rpt
