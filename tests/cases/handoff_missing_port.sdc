
# Hand-off constraint on a port that the partition lacks
set_input_delay 400.000000 -clock [get_clocks {core_clk}] -max -add_delay [get_ports {req_w}]
