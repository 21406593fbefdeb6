# Partition port budgets

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set core_period [get_property [get_clocks core_clk] period]

# Lane ports
set lane_inputs [get_ports {req_valid req_x* req_y* req_z* req_mask* req_desc* req_tag* grp_ready}]
set lane_outputs [get_ports {req_ready grp_valid grp_frame* grp_resident grp_mask* grp_tag*}]
set_input_delay {*}$core_outside -max 400 $lane_inputs
set_input_delay {*}$core_outside -min 0 $lane_inputs
set_output_delay {*}$core_outside -max 400 $lane_outputs
set_output_delay {*}$core_outside -min 0 $lane_outputs

# Spine budget table
# Each row gives the share of the period, in percent, that a path through
# these ports may spend inside the partition. The top keeps the rest for
# its spine wiring and register stages. Flat timing checks the split.
set spine_budget {
    walk_req_*   output 60
    walk_req_*   input  60
    walk_done_*  input  60
    ctl_*        input  60
    stat_*       output 60
    core_rst_n   input  60
}

# Apply the spine budgets
foreach {pattern direction inside} $spine_budget {
    set ports [get_ports -filter "direction == $direction" $pattern]
    set outside [expr {$core_period * (100 - $inside) / 100.0}]
    if {$direction eq "input"} {
        set_input_delay {*}$core_outside -max $outside $ports
        set_input_delay {*}$core_outside -min 0 $ports
    } else {
        set_output_delay {*}$core_outside -max $outside $ports
        set_output_delay {*}$core_outside -min 0 $ports
    }
}
