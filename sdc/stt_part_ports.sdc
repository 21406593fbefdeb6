# Partition port budgets

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set core_period [get_property [get_clocks core_clk] period]

# Port budget table
# Each row gives the share of the period, in percent, that a path through
# these ports may spend inside the partition. The spine ports face the top's
# spine stages, which keep the rest for their wiring. The lane ports face the
# SM's 400 ps, and a lane input also crosses the top's port buffer and strip,
# which flat timing measured at 68 ps, so lane inputs keep 49% outside and
# lane outputs 42%, each with 20 ps of margin. Flat timing checks the split.
set port_budget {
    req_*        input  51
    req_*        output 58
    grp_*        input  51
    grp_*        output 58
    walk_req_*   output 60
    walk_req_*   input  60
    walk_done_*  input  60
    ctl_*        input  60
    stat_*       output 60
    core_rst_n   input  60
    scan_in*     input  60
    scan_out*    output 60
}

# Apply the budgets
foreach {pattern direction inside} $port_budget {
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
