# stt_part settings

set top stt_part
set flow_sdc sdc/stt_part_func.sdc
set flow_modes {func sdc/stt_part_func.sdc shift sdc/stt_part_shift.sdc}
set macro_masters {fakeram_256x64 fakeram7_128x64}

# Synthesis
set cell_vts {R L SL}
set keep_hierarchy all
set keep_borders {stt_grouper}

# Floorplan
set target_utilization 0.52
set utilization_growth 8
set core_margin 1.08
set macro_channel 5.0
set macro_back_gap 0.54
set macro_halo 0.5
set directory_master fakeram7_128x64
set tag_macro_pattern *tag*
set lane_ports {req_* grp_*}
set spine_ports {walk_* ctl_* stat_* scan_* core_clk core_rst_n}
set spine_span 0.6
set pin_layers {M3 M5}
set pin_spacing 7
set fence_module stt_part_grouper*
set fence_utilization 0.55
set fence_aspect 2.0
set tap_distance 25
set keepouts {}
set keepout_layers {}

# Scan flop swap
set scan_enable_port scan_en
set scan_exempt {}

# Power grid
set grid_pin_layer M6

# Placement and routing
set place_density 0.60
set signal_layers M2-M6
set clock_layers M4-M6
set top_routing_layer M6

# Scan chains, stitched after placement
set scan_in_ports {scan_in[0] scan_in[1]}
set scan_out_ports {scan_out[0] scan_out[1]}
set scan_column_width 2.5
set scan_end_avoid {*/meta*}
set scan_port_buffer BUFx2_ASAP7_75t_R
set scan_chain_file scan_chains.txt

# Clock tree
set clock_wire_layer M5
set clock_max_skew 40
set clock_max_slew 60

# Repair at both corners in both modes
# The HB cells are kept out of synthesis with the other small sizes, but they
# are the cheapest delay for hold at the SRAM inputs and the lane registers.
set repair_corners {slow fast}
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set hold_buffer_percent 50
set setup_margin 0
set hold_margin 5
set routed_hold_margin 3

# Routing
set global_route_options {}
set extraction_estimates 0
set recount_port_delays 0
set route_reports {report_stage report_clock_tree}

# Final layout
set final_from_stage 8_route
set final_plain_timing 0
set final_reports {report_stage report_clock_tree report_scene_checks report_loop_slack}

# Grouping loop registers in the fenced module: remaining-lane mask and match matrix
# The loop keeps this much setup slack at the slow corner for the ECO.
set loop_registers {remaining held_pairs}
set loop_setup_target 150

# Equivalence: clocks, inputs held, and ports that layout drives
set equiv_clocks {core_clk}
set equiv_constants {scan_en 0}
set equiv_removed_ports {scan_out}
