# Partition constraints, scan shift mode

# core_clk at the shift rate
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Test mode is held high. The scan enable stays free, so that both the
# shift and the capture paths are timed.
set_case_analysis 1 [get_ports scan_mode]

source sdc/stt_environment.sdc
source sdc/stt_part_ports.sdc

# Scan ports
set scan_ports [get_ports {scan_in* scan_en}]
set_input_delay {*}$core_outside -max 4000 $scan_ports
set_input_delay {*}$core_outside -min 0 $scan_ports
set_output_delay {*}$core_outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]
