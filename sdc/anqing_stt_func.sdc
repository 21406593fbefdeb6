# Top constraints, functional mode

# core_clk
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# fab_clk
create_clock -name fab_clk -period 2500 [get_ports fab_clk]
set_clock_uncertainty -setup 75 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks fab_clk]

# The clocks are asynchronous. Every crossing goes through the register
# bridge's handshake or a two-flop synchronizer, so each path between them is
# bounded to one core_clk period and its hold check is dropped.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]

# Scan is off outside test, so the scan enable and test mode are held low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source sdc/stt_environment.sdc
source sdc/anqing_stt_ports.sdc

# Scan chain ports
# The tester uses them only in shift. In func a scan output carries the end of
# a partition's chain, about 850 ps from the clock, so both keep little
# outside share there. The outputs keep 50 ps, within the 171 ps of slack
# that the chain ends had at SS with none (run T15). Chains 0 and 8 begin with the fab_clk flops, so their
# scan inputs count against fab_clk, the clock that first captures them.
set scan_fab_inputs [get_ports {scan_in[0] scan_in[8]}]
set scan_core_inputs [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
    scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set_input_delay {*}$core_outside -max 100 $scan_core_inputs
set_input_delay {*}$core_outside -min 0 $scan_core_inputs
set_input_delay {*}$fab_outside -max 100 $scan_fab_inputs
set_input_delay {*}$fab_outside -min 0 $scan_fab_inputs
set_output_delay {*}$core_outside -max 50 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]
