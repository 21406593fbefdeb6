# Simulator command lines

# A rule puts its file list in place of {files} and the bench's top module in place of {top}
SIM_RTL_RUN = poppy sim --seed 1 --timescale 1ns/1ps -f {files} --top {top}
SIM_NETLIST_RUN = poppy sim --seed 1 --timescale 1ns/1ps -nospecify -f {files} --top {top}

# The kit's own cell models hold UDP tables, which this simulator reads in four states.
# ORFS's dff.v is left out, because it redefines some of those flops for two-state simulators.
SIM_CELL_MODELS = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v) $(PLATFORM_DIR)/verilog/stdcell/empty.v
