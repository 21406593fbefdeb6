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
#
# The last column is the minimum delay outside, in ps. The lane and scan ports
# keep the limits' 0. Each other spine input comes from a stage register of
# the top, and takes the earliest arrival of its data from that register at
# the fast corner, counted from the reference register's early clock arrival,
# less 10 ps and rounded down to 5 ps: flat timing of the routed top of commit
# a3a0d91 measured 48.3 ps on walk_req_ready, 41.9 ps on walk_done_*, 42.9 ps
# on ctl_* and 114.9 ps on core_rst_n, in both modes. Flat timing checks each
# row against the earliest arrival of every copy.
set port_budget {
    req_*        input  51   0
    req_*        output 58   0
    grp_*        input  51   0
    grp_*        output 58   0
    walk_req_*   output 60   0
    walk_req_*   input  60  35
    walk_done_*  input  60  30
    ctl_*        input  60  30
    stat_*       output 60   0
    core_rst_n   input  60 100
    scan_in*     input  60   0
    scan_out*    output 60   0
}

# Apply the budgets
foreach {pattern direction inside minimum} $port_budget {
    set ports [get_ports -filter "direction == $direction" $pattern]
    set outside [expr {$core_period * (100 - $inside) / 100.0}]
    if {$direction eq "input"} {
        set_input_delay {*}$core_outside -max $outside $ports
        set_input_delay {*}$core_outside -min $minimum $ports
    } else {
        set_output_delay {*}$core_outside -max $outside $ports
        set_output_delay {*}$core_outside -min $minimum $ports
    }
}
