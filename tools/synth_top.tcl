# Synthesis of the top level

set level $::env(FLOW_LEVEL)
set out_dir $::env(FLOW_BUILD)
source flow/common/kit.tcl
source flow/$level/setup.tcl
file mkdir $out_dir/reports
set_thread_count $::env(FLOW_THREADS)

# Read slow-corner libraries
foreach vt $cell_vts {
    foreach lib [cell_liberty $vt] {
        puts "synth: reading $lib"
        read_liberty $lib
    }
}

# Take the partition as a cell of its timing view, or as a black box until the partition is placed
set part_view [macro_liberty stt_part]
if {$part_view ne ""} {
    puts "synth: reading $part_view"
    read_liberty $part_view
} else {
    puts "synth: stt_part is a black box"
    read_rtl -blackbox stt_part
}
set_dont_use $dont_use_cells

# Keep registers as written, so that later checks pair them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep the module borders whole, so that every cell belongs to a placement region
set_keep_hierarchy -all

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
