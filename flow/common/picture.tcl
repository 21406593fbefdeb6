# Layout picture of a routed level

source flow/common/kit.tcl
source flow/$::env(FLOW_LEVEL)/setup.tcl
read_lef $tech_lef
foreach vt $cell_vts {
    read_lef [cell_lef $vt]
}
foreach macro $macro_masters {
    read_lef [macro_lef $macro]
}
read_def $::env(PICTURE_DEF)

# Draw the layout without the supply grid, so that cells and macros show
# Fill and tap cells are left out as well, which keeps the picture small.
proc draw_picture {} {
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_FILE)
}
gui::show draw_picture false
