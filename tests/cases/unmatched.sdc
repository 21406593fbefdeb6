# Partition constraints with a port name that matches nothing

source sdc/stt_part_func.sdc
set_input_delay -clock core_clk -max 400 [get_ports req_w*]
