# Floorplan stage

source flow/common/setup.tcl

# Read the netlist
read_libraries
read_verilog $build_dir/synth.v
link_design -hier $top
read_constraints
report_modules 0_synth

# Size the core, place macros, pins and fences
source flow/$level/floorplan.tcl

# Insert taps and end caps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage 1_floorplan
