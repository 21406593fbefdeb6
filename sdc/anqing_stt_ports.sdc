# Top port budgets

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fab_outside [at_mean_arrival fab_clk]

# Lane ports of the eight SMs
set lane_inputs [get_ports -filter "direction == input" {sm*_req_* sm*_grp_*}]
set lane_outputs [get_ports -filter "direction == output" {sm*_req_* sm*_grp_*}]
set_input_delay {*}$core_outside -max 400 $lane_inputs
set_input_delay {*}$core_outside -min 0 $lane_inputs
set_output_delay {*}$core_outside -max 400 $lane_outputs
set_output_delay {*}$core_outside -min 0 $lane_outputs

# AXI4 read master to L2
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$core_outside -max 550 $axi_inputs
set_input_delay {*}$core_outside -min 0 $axi_inputs
set_output_delay {*}$core_outside -max 550 $axi_outputs
set_output_delay {*}$core_outside -min 0 $axi_outputs

# AHB-Lite slave on fab_clk
set ahb_inputs [get_ports -filter "direction == input" ahb_*]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$fab_outside -max 1250 $ahb_inputs
set_input_delay {*}$fab_outside -min 0 $ahb_inputs
set_output_delay {*}$fab_outside -max 1250 $ahb_outputs
set_output_delay {*}$fab_outside -min 0 $ahb_outputs

# Both resets are asynchronous and go straight to their reset synchronizers.
# Each is bounded to one core_clk period, and its hold check is dropped
# because the synchronizer releases the reset on its own clock.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock fab_clk 0 [get_ports fab_rst_n]
set_max_delay -ignore_clock_latency 1000 -from [get_ports {core_rst_n fab_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n fab_rst_n}]
