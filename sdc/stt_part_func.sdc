# Partition constraints, functional mode

# core_clk
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Scan is off outside test, so the scan enable and test mode are held low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source sdc/stt_environment.sdc
source sdc/stt_part_ports.sdc

# Scan chain ports on the spine budget
set_input_delay {*}$core_outside -max 400 [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max 400 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]
