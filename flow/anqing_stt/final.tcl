# anqing_stt final layout

source flow/common/setup.tcl
source flow/anqing_stt/stage.tcl
set ::clock_tree_built 1
open_stage_modes 9_eco $repair_corners

# Fill the rows
filler_placement $filler_cells
global_connect
check_placement

# Save the layout before extraction, which drops the router's patches
save_stage final
write_verilog -remove_cells [concat [list $tap_cell] $filler_cells] $build_dir/final.v

# Trace the chains in the final netlist against their stitched order
set stitched [dict create]
set channel [open $build_dir/scan_segments.txt]
foreach line [split [read $channel] \n] {
    if {[regexp {^segment (\d+) } $line -> index]} {
        dict set stitched $index {}
    } elseif {[string match "  *" $line]} {
        dict lappend stitched $index [string range $line 2 end]
    }
}
close $channel
set chains [trace_top_chains]
foreach chain $chains {
    lassign $chain index in_port out_port flops
    if {![dict exists $stitched $index] || [dict get $stitched $index] ne [lmap inst $flops { $inst getName }]} {
        error "final: chain $index no longer runs in its stitched order"
    }
}
write_scan_segments $chains $build_dir/scan_segments.txt

# Count routing violations
puts "flow: [count_route_violations $build_dir/reports/final_check.rpt] routing violations"

# Extract and time each scene as sign-off does
time_extracted $build_dir/final.spef
run_hook plain_timing
report_top_stage final
report_scenes final
report_top_clocks final
