# anqing_stt layout pictures

set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(PART_LEF)
read_def $::env(PICTURE_DEF)
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 2400}]
set congestion [info exists ::env(PICTURE_CONGESTION)]

# Route the placed layout again for the congestion map
# The flow's router keeps its routes in a form that this session cannot load,
# so the map comes from this route on the same layers. The flow's own route
# stops the stage on any overflow.
if {$congestion} {
    set_routing_layers -signal $::env(PICTURE_LAYERS)
    global_route -allow_congestion
}

# Draw the layout without the supply mesh, fill and taps, then the congestion
proc draw_pictures {} {
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    save_image -width $::width $::env(PICTURE_LAYOUT)
    if {!$::congestion} return
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::set_heatmap Routing ShowLegend 1
    gui::set_heatmap Routing rebuild
    save_image -width $::width $::env(PICTURE_CONGESTION)
    gui::dump_heatmap Routing $::env(PICTURE_CONGESTION_TABLE)
}
gui::show draw_pictures false
