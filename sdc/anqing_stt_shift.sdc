# Top constraints, scan shift mode

# Both clocks run at the shift rate and are timed as one synchronous group,
# so that hold is checked across the hop from the fab_clk flops at the head
# of each chain to the core_clk flops behind the lock-up latch.
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
create_clock -name fab_clk -period 10000 [get_ports fab_clk]
set_clock_uncertainty -setup 75 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks fab_clk]

# Test mode is held high. The scan enable stays free, so that both the
# shift and the capture paths are timed.
set_case_analysis 1 [get_ports scan_mode]

source sdc/stt_environment.sdc
source sdc/anqing_stt_ports.sdc

# Scan ports
# Chains 0 and 8 begin with the fab_clk flops, so their scan inputs count
# against fab_clk, the clock that first captures them.
set scan_fab_inputs [get_ports {scan_in[0] scan_in[8]}]
set scan_core_inputs [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
    scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_en}]
set_input_delay {*}$core_outside -max 4000 $scan_core_inputs
set_input_delay {*}$core_outside -min 0 $scan_core_inputs
set_input_delay {*}$fab_outside -max 4000 $scan_fab_inputs
set_input_delay {*}$fab_outside -min 0 $scan_fab_inputs
set_output_delay {*}$core_outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]
