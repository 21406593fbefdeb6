# Placement stage

source flow/common/setup.tcl
open_stage 3_grid
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place, timing-driven on ideal clocks
global_placement -timing_driven -density $place_density
estimate_parasitics -placement

# Buffer the ports and repair slew, load and fanout
buffer_ports
repair_design
adopt_fenced_cells
detailed_placement

# Repair setup
estimate_parasitics -placement
repair_timing -setup
adopt_fenced_cells
detailed_placement
check_placement
global_connect
check_stage

estimate_parasitics -placement
report_stage 4_place
report_modules 4_place
save_stage 4_place
write_verilog -remove_cells [list $tap_cell] $build_dir/4_place.v
