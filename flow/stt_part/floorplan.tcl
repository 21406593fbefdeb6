# stt_part floorplan

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Sort the macros by master
set data_macros {}
set tag_macros {}
set directory_macro ""
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    if {[$master getName] eq $directory_master} {
        set directory_macro $inst
    } elseif {[string match $tag_macro_pattern [$inst getName]]} {
        lappend tag_macros $inst
    } else {
        lappend data_macros $inst
    }
}
puts "floorplan: [llength $data_macros] data, [llength $tag_macros] tag macros, directory [$directory_macro getName]"

# Put the tag pair in the middle of the row, so that the way compare sits between the data macros
set half [expr {[llength $data_macros] / 2}]
set row_macros [concat [lrange $data_macros 0 $half-1] $tag_macros [lrange $data_macros $half end]]
if {[llength $row_macros] % 2} { error "floorplan: the cache macros do not form pairs" }

# Measure the macro row: facing pairs, then the directory macro with its own channel
set macro_width [expr {[[[lindex $row_macros 0] getMaster] getWidth] / double($dbu)}]
set directory_width [expr {[[$directory_macro getMaster] getWidth] / double($dbu)}]
set pairs [expr {[llength $row_macros] / 2}]
set row_width [expr {$pairs * (2 * $macro_width + $macro_channel) + ($pairs - 1) * $macro_back_gap \
                     + $macro_channel + $directory_width}]

# Sum the cell area as it will be after the scan swap
set cell_area 0.0
set macro_area 0.0
set library [ord::get_db]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} { set master [$library findMaster $twin] }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Size the core: the macro row sets the width and the utilization the height
set core_width [expr {ceil($row_width / $site_width) * $site_width}]
set core_height [expr {($cell_area + $macro_area) / $target_utilization / $core_width}]
set core_height [expr {ceil($core_height / 2.16) * 2.16}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100 * ($cell_area + $macro_area) / $core_width / $core_height}]]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $tracks_script

# Place the macro row on the inner (south) edge
# A pair faces its pins (left edge in R0) across a shared channel: the left macro is mirrored.
set x $core_margin
set y $core_margin
foreach {left right} $row_macros {
    place_macro -macro_name [$left getName] -location [list $x $y] -orientation MY -exact
    set x [expr {$x + $macro_width + $macro_channel}]
    place_macro -macro_name [$right getName] -location [list $x $y] -orientation R0 -exact
    set x [expr {$x + $macro_width + $macro_back_gap}]
}
set x [expr {$x - $macro_back_gap + $macro_channel}]
place_macro -macro_name [$directory_macro getName] -location [list $x $y] -orientation R0 -exact
foreach macro [concat $row_macros [list $directory_macro]] {
    $macro setPlacementStatus FIRM
}
set macro_top [expr {$y + [[[lindex $row_macros 0] getMaster] getHeight] / double($dbu)}]

# Lay the M4 tracks through the SRAM pins
# The macros stand on the core's edge, which puts their pins half a track off
# the kit's M4 grid, and the router reaches a macro pin only on a track.
# Tracks laid through the database stay where later steps find them.
set layer [[ord::get_db_tech] findLayer M4]
set grid [$block findTrackGrid $layer]
lassign [$grid getGridPatternX 0] x_origin x_count x_step
lassign [$grid getGridPatternY 0] y_origin y_count y_step
set pin_centres {}
foreach macro [concat $row_macros [list $directory_macro]] {
    foreach iterm [$macro getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        set box [$iterm getBBox]
        lappend pin_centres [expr {([$box yMin] + [$box yMax]) / 2}]
    }
}
set y_origin [expr {[lindex $pin_centres 0] % $y_step}]
foreach centre $pin_centres {
    if {($centre - $y_origin) % $y_step} { error "floorplan: SRAM pins lie on more than one M4 grid" }
}
odb::dbTrackGrid_destroy $grid
set grid [odb::dbTrackGrid_create $block $layer]
$grid addGridPatternX $x_origin $x_count $x_step
$grid addGridPatternY $y_origin [expr {([[$block getDieArea] yMax] - $y_origin) / $y_step + 1}] $y_step
puts [format "floorplan: M4 tracks start at y = %.3f um, through %d SRAM pins" [expr {$y_origin / double($dbu)}] [llength $pin_centres]]

# Lane ports on the outer edge, spine ports in the middle of the inner edge
set lane_names {}
foreach pattern $lane_ports {
    foreach port [get_ports $pattern] { lappend lane_names [get_name $port] }
}
set spine_names {}
foreach pattern $spine_ports {
    foreach port [get_ports $pattern] { lappend spine_names [get_name $port] }
}
set spine_begin [expr {$die_width * (1 - $spine_span) / 2}]
set spine_end [expr {$die_width - $spine_begin}]
puts "floorplan: [llength $lane_names] lane pins on the north edge, [llength $spine_names] spine pins on the south edge"
set_io_pin_constraint -pin_names $lane_names -region top:*
set_io_pin_constraint -pin_names $spine_names -region bottom:$spine_begin-$spine_end
place_pins -hor_layers M4 -ver_layers $pin_layers -corner_avoidance 2 -min_distance $pin_spacing -min_distance_in_tracks

# Fence the grouper in the middle of the lane datapath, above the lookup
set fence_cells [module_leaves $fence_module]
set fence_area 0.0
foreach inst $fence_cells {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} { set master [$library findMaster $twin] }
    set fence_area [expr {$fence_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}
set fence_height [expr {sqrt($fence_area / $fence_utilization / $fence_aspect)}]
set fence_height [expr {ceil($fence_height / $row_height) * $row_height}]
set fence_width [expr {ceil($fence_area / $fence_utilization / $fence_height / $site_width) * $site_width}]
set fence_x [expr {$core_margin + ($core_width - $fence_width) / 2}]
set fence_x [expr {round($fence_x / $site_width) * $site_width}]
set fence_y [expr {($macro_top + $core_margin + $core_height - $fence_height) / 2}]
set fence_y [expr {round($fence_y / $row_height) * $row_height}]
puts [format "floorplan: fence of %d cells, %.0f um2, at %.2f %.2f, %.2f x %.2f um" \
    [llength $fence_cells] $fence_area $fence_x $fence_y $fence_width $fence_height]
set region [odb::dbRegion_create $block grouper_fence]
odb::dbBox_create $region [expr {round($fence_x * $dbu)}] [expr {round($fence_y * $dbu)}] \
    [expr {round(($fence_x + $fence_width) * $dbu)}] [expr {round(($fence_y + $fence_height) * $dbu)}]
$region setRegionType EXCLUSIVE
set group [odb::dbGroup_create $region grouper_fence]
foreach inst $fence_cells {
    $group addInst $inst
}
