# Final stage

source flow/common/setup.tcl
set ::clock_tree_built 1
open_stage_modes 8_route $repair_corners
set block [ord::get_db_block]

# Trace the chains in the final netlist against their stitched order
set stitched [dict create]
set channel [open $build_dir/scan_chains.txt]
foreach line [split [read $channel] \n] {
    if {[regexp {^chain (\d+) } $line -> index]} {
        dict set stitched $index {}
    } elseif {[string match "  *" $line]} {
        dict lappend stitched $index [string range $line 2 end]
    }
}
close $channel
set chains [trace_scan_chains]
foreach chain $chains {
    lassign $chain index in_port out_port flops
    if {![dict exists $stitched $index] || [dict get $stitched $index] ne [lmap inst $flops { $inst getName }]} {
        error "final: chain $index no longer runs in its stitched order"
    }
}
write_scan_chains $chains $build_dir/scan_chains.txt

# Count routing violations
set violations [count_route_violations $build_dir/reports/final_drc.rpt]
puts "flow: $violations routing violations"

# Fill the rows
filler_placement $filler_cells
global_connect
check_placement

# Save the layout before extraction, which drops the router's patches
save_stage final
write_verilog -remove_cells [concat [list $tap_cell] $filler_cells] $build_dir/final.v

# Extract and time each corner
time_extracted $build_dir/final.spef
report_stage final
report_clock_tree final
foreach scene [lmap scene [sta::scenes] { $scene name }] {
    set file $build_dir/reports/final_${scene}.rpt
    report_checks -scene $scene -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $file
    report_checks -scene $scene -path_delay min -group_path_count 5 -digits 1 >> $file
    report_check_types -scene $scene -max_slew -max_capacitance -max_fanout -violators >> $file
}
set loop [loop_registers]
set loop_path [lindex [find_timing_paths -scene slow -from $loop -to $loop -path_delay max] 0]
puts [format "flow: grouping loop slack %.1f at the slow corner after routing, from %s to %s" \
    [sta::time_sta_ui [$loop_path slack]] [get_full_name [$loop_path startpoint]] [get_full_name [$loop_path pin]]]
