# Final stage

source flow/common/setup.tcl
if {[file exists flow/$level/stage.tcl]} {
    source flow/$level/stage.tcl
}
set ::clock_tree_built 1
open_stage_modes $final_from_stage $repair_corners

# Trace the chains in the final netlist against their stitched order
set stitched [dict create]
set channel [open $build_dir/$scan_chain_file]
foreach line [split [read $channel] \n] {
    if {[regexp {^(?:chain|segment) (\d+) } $line -> index]} {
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
write_scan_chains $chains $build_dir/$scan_chain_file

# Count routing violations
puts "flow: [count_route_violations $build_dir/reports/final_check.rpt] routing violations"

# Fill the rows
filler_placement $filler_cells
global_connect
check_placement

# Save the layout before extraction, which drops the router's patches
save_stage final
write_verilog -remove_cells [concat [list $tap_cell] $filler_cells] $build_dir/final.v

# Extract and time each scene
time_extracted $build_dir/final.spef
if {$final_plain_timing} {
    run_hook plain_timing
}
foreach report $final_reports {
    $report final
}
