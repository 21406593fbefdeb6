# anqing_stt settings after placement

set flow_modes {func sdc/anqing_stt_func.sdc shift sdc/anqing_stt_shift.sdc}

# Scan
# Synchronizer first stages stay off the chains. Each chain starts with its
# fab_clk flops, and a lock-up latch on fab_clk hands over to core_clk.
set scan_in_ports {}
set scan_out_ports {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend scan_in_ports scan_in\[$chain\]
    lappend scan_out_ports scan_out\[$chain\]
}
set scan_skip {*/meta*}
set scan_column_width 2.5
set scan_lockup_clock fab_clk
# The constraints time the scan inputs of these chains, which the west end's
# fab_clk flops head, against fab_clk.
set scan_fab_chains {0 8}
set lockup_cell DLLx1_ASAP7_75t_R
set scan_port_buffer BUFx2_ASAP7_75t_R

# Clock tree and repair
# The hold margin covers the few picoseconds by which the partitions' views
# read hold better than flat timing.
set repair_corners {slow fast}
set clock_wire_layer M5
set clock_max_skew 30
set clock_max_slew 60
set clock_delay_cell BUFx2_ASAP7_75t_R
set clock_delay_limit 60
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set hold_buffer_percent 30
set setup_margin 5
set hold_margin 5
set routed_hold_margin 3

# Hold closure on the routed layout
# The margins cover the few picoseconds by which the flow's extraction and
# sign-off's read setup and hold apart.
set eco_setup_margin 10
set eco_hold_margin 6

# Routing and fill
set route_drc_report 8_route_drc.rpt
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
