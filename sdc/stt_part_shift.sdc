# Partition constraints, scan shift mode

# core_clk at the shift rate
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Test mode is held high. The scan enable stays free, so that both the
# shift and the capture paths are timed.
set_case_analysis 1 [get_ports scan_mode]

source sdc/stt_environment.sdc

# The SRAM views are typical only, so their delays are derated 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

source sdc/stt_part_ports.sdc

# The scan enable is timed like the scan inputs.
set_input_delay {*}$core_outside -max 4000 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
