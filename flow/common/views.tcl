# Timing view of a hardened level, one corner a session

source flow/common/setup.tcl
set corner $::env(VIEW_CORNER)
puts "flow: $top timing view at the $corner corner"

# Read the routed level at this corner alone
# With several corners loaded, every view would get the slow corner's clock-to-output.
read_corner_libraries [list $corner]
read_db $build_dir/final.odb

# Read the constraints without pin drivers
# A driving cell on the clock port would be counted into every arc of the
# view. The derates stay, because the level above derates no setup or hold
# arc of a view, so that paths into the block would read short there.
rename set_driving_cell {}
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/final.spef
run_hook plain_timing

write_timing_model -library_name ${top}_$corner -cell_name $top $build_dir/${top}_$corner.lib
puts "flow: wrote $build_dir/${top}_$corner.lib"
