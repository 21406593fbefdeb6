# Power grid stage

source flow/common/setup.tcl
open_stage 2_scan

source flow/$level/grid.tcl
pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_grid
