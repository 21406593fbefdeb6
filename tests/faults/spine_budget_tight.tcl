# Port budget table with the completion inputs cut to 20%

set port_budget {
    req_*        input   60   0
    req_*        output  60   0
    grp_*        input   60   0
    grp_*        output  60   0
    walk_req_*   output  60   0
    walk_req_*   input   60  35
    walk_done_*  input   20  30
    ctl_*        input   60  30
    stat_*       output  60   0
    core_rst_n   input   60 100
    scan_in*     input   60   0
    scan_out*    output  60   0
}
