# anqing_stt settings

set top anqing_stt
set flow_sdc sdc/anqing_stt_func.sdc
set flow_modes {func sdc/anqing_stt_func.sdc shift sdc/anqing_stt_shift.sdc}
set macro_masters {stt_part}
set partition_master stt_part

# Partition views
# The abstract and the slow timing view come from the partition's placed
# database. An empty timing view leaves the partition a black box in synthesis.
# After placement, each corner's view comes from the views that the make rules
# chose, placed or routed.
proc macro_lef {master} { return $::env(PART_LEF) }
proc macro_liberty {master} {
    if {[info exists ::env(PART_LIB)]} { return $::env(PART_LIB) }
    return ""
}
proc macro_liberty_at {master corner} { return $::env(PART_VIEWS)/stt_part_$corner.lib }

# Synthesis
set cell_vts {R L SL}
set keep_hierarchy all

# Floorplan
set target_utilization 0.58
set partition_channel 2.0
set die_end 1.0
set core_margin 0.27
set lane_edge_margin 1.08
set spine_height 25.0
set strip_height 2.0
set keepout_size {40.0 8.0}
set keepout_column 3
set keepout_layers {M1 M2 M3 M4 M5 M6}
set lane_ports {req_* grp_*}
set west_ports {axi_* ahb_* core_clk core_rst_n fab_clk fab_rst_n scan_*}
set west_layers {M4 M6}
set pin_length 0.5
set macro_halo 0.5
set row_min_width 5.0
set tap_distance 25

# Placement regions: modules at the west end, and each column's stages
set west_modules {anqing_stt_walker* anqing_stt_pwt* anqing_stt_walk_arb* anqing_stt_axi_master* anqing_stt_ahb_slave*
                  anqing_stt_regs* anqing_stt_desc_table* anqing_stt_bridge_core* anqing_stt_bridge_fab* anqing_stt_reset_*}
set column_modules {anqing_stt_column_arb* anqing_stt_spine_stage*}
set spine_blockage_density 20

# Scan
set scan_enable_port scan_en
set test_ports {scan_en scan_mode}

# Wire values, with the mesh layers added
set rc_script flow/anqing_stt/rc.tcl

# Power grid
# The deck wants 45 nm between V6 cuts and more between V8 cuts than pdngen
# leaves by default, so both connections get a wider cut pitch.
set part_supply_layer M6
# A partition's current crosses its thin M6 straps sideways to the nearest M7
# strap, which at a 10.8 um pitch cost about half of the top's 2.36% drop
# (run T13), so the M7 straps stand twice as dense.
set strap_m7_width 0.544
set strap_m7_spacing 0.576
set strap_m7_pitch 5.4
set strap_m7_offset 2.0
# The M8 and M9 mesh carries all eight partitions' current to the bumps, so
# M8 takes its widest allowed strap (2 um) at twice the count and M9 is 4 um wide.
set mesh_offset 4.0
set m8_width 2.0
set m8_spacing 3.0
set m8_pitch 10.0
set m9_width 4.0
set m9_spacing 6.0
set m9_pitch 20.0
set v6_cut_pitch 0.078
set v8_cut_pitch 0.114

# Placement and routing
# M7 is left open over the spine as well as over the partitions and the
# keep-out: a routing blockage there would also cut the M7 straps that join the
# partitions' grid, and the spine's buses run on the horizontal layers.
set place_density 0.58
set place_setup_margin 50
# Signals start at M2, as in the partition. Router jogs on M1 beside a cell's
# V0 widened the M1 there, which the deck's V0.M1.AUX.3 rule marks (runs T13
# and T14).
set signal_layers M2-M7
set clock_layers M4-M7
set top_routing_layer M7
set port_buffer BUFx2_ASAP7_75t_R

# Scan chains, stitched after placement
# Synchronizer first stages stay off the chains. Each chain starts with its
# fab_clk flops, and a lock-up latch on fab_clk hands over to core_clk. The
# stitch stage lists the top's own segments of the chains, which the
# partition's chains complete.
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
set scan_chain_file scan_segments.txt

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

# Grouping loop
# The loop lies inside the partition, so no repair of the top holds one to a margin.
set loop_registers {}

# Routing
# The global route may end with overflow, which detailed routing must clear.
# Wires are estimated from the extraction rules, and after extraction the modes
# are read again, so that the port delays count from the mean clock arrival on
# the extracted wires.
set global_route_options {-allow_congestion}
set extraction_estimates 1
set recount_port_delays 1
set route_reports {report_top_stage report_scenes report_top_clocks}

# Hold closure on the routed layout
# The margins cover the few picoseconds by which the flow's extraction and
# sign-off's read setup and hold apart.
set eco_setup_margin 10
set eco_hold_margin 6

# Final layout
# The final layout is timed plainly, as the sign-off command reads it.
set final_from_stage 9_eco
set final_plain_timing 1
set final_reports {report_top_stage report_scenes report_top_clocks}
