# Port budget table with the completion inputs cut to 20%

set port_budget {
    req_*        input  60
    req_*        output 60
    grp_*        input  60
    grp_*        output 60
    walk_req_*   output 60
    walk_req_*   input  60
    walk_done_*  input  20
    ctl_*        input  60
    stat_*       output 60
    core_rst_n   input  60
    scan_in*     input  60
    scan_out*    output 60
}
