# anqing_stt floorplan

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set library [ord::get_db]

proc dbu {value} { return [expr {round($value * $::dbu)}] }
proc um {value} { return [expr {$value / double($::dbu)}] }
proc snap {value step} { return [expr {ceil($value / $step - 1e-6) * $step}] }

# Cell area of instances as it will be after the scan swap
proc cell_area {insts} {
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set twin [scan_twin [$master getName]]
        if {$twin ne ""} { set master [$::library findMaster $twin] }
        set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $::dbu / $::dbu}]
    }
    return $area
}

# Find the partitions, numbered as their SMs
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} continue
    if {![regexp {(\d+)$} [$inst getName] -> number]} { error "floorplan: partition [$inst getName] has no number" }
    dict set partitions $number $inst
}
set partitions [lsort -integer -stride 2 -index 0 $partitions]
set count [dict size $partitions]
if {$count != 8} { error "floorplan: found $count partitions, expected 8" }
set columns [expr {$count / 2}]
set part_master [[dict get $partitions 0] getMaster]
set part_width [um [$part_master getWidth]]
set part_height [um [$part_master getHeight]]
puts [format "floorplan: %d partitions of %.2f x %.2f um" $count $part_width $part_height]

# Stack the die from the south: strip, south row, spine, north row, strip
set strip [snap $strip_height $row_height]
set south_y [expr {$lane_edge_margin + $strip}]
set spine_bottom [expr {$lane_edge_margin + [snap [expr {$south_y + $part_height - $lane_edge_margin}] $row_height]}]
set spine_top [expr {$spine_bottom + [snap $spine_height $row_height]}]
set north_y $spine_top
set core_top [expr {$lane_edge_margin + [snap [expr {$north_y + $part_height - $lane_edge_margin}] $row_height] + $strip}]
set die_height [expr {$core_top + $lane_edge_margin}]
set pitch_x [expr {$part_width + $partition_channel}]
set die_width [snap [expr {2 * $die_end + $columns * $part_width + ($columns - 1) * $partition_channel}] $site_width]
puts [format "floorplan: die %.2f x %.2f um, spine %.2f to %.2f um, strips %.2f um" \
    $die_width $die_height $spine_bottom $spine_top $strip]

# Keep the core a row inside the die at the west and east ends, and clear of the lane pins at the north and south
# The rails' via stacks up to M7 land on M3 and M5, the lane pins' layers, so
# the first rail must lie beyond the 0.5 um that the pins reach into the die.
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $lane_edge_margin [expr {$die_width - $core_margin}] $core_top]
source $tracks_script

# Place the partitions, north row upright and south row mirrored, lane edges outward
dict for {number inst} $partitions {
    set column [expr {$number % $columns}]
    set x [snap [expr {$die_end + $column * $pitch_x}] $site_width]
    if {$number < $columns} {
        place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation R0
    } else {
        place_macro -macro_name [$inst getName] -location [list $x $south_y] -orientation MX
    }
    $inst setPlacementStatus LOCKED
    set box [$inst getBBox]
    puts [format "floorplan: %s %s at %.3f %.3f" [$inst getName] [$inst getOrient] [um [$box xMin]] [um [$box yMin]]]
}

# Keep out the process monitor, centred on the channel west of its column and against the north row
set west_box [[dict get $partitions [expr {$keepout_column - 1}]] getBBox]
set east_box [[dict get $partitions $keepout_column] getBBox]
lassign $keepout_size keepout_length keepout_depth
set centre [expr {([um [$west_box xMax]] + [um [$east_box xMin]]) / 2}]
set keepout [list [expr {$centre - $keepout_length / 2}] [expr {[um [$east_box yMin]] - $keepout_depth}] \
                  [expr {$centre + $keepout_length / 2}] [um [$east_box yMin]]]
set keepouts [list $keepout]
lassign [lmap value $keepout { dbu $value }] x1 y1 x2 y2
odb::dbBlockage_create $block $x1 $y1 $x2 $y2
foreach layer $keepout_layers {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2
}
puts [format "floorplan: keep-out %.2f %.2f %.2f %.2f, corridor %.2f um" {*}$keepout \
    [expr {[lindex $keepout 1] - $spine_bottom}]]

# Cut the rows around the partitions, and drop the pieces in the narrow channels
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# Cut the rows out of the keep-out, so that no rail is drawn there
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y1 || [$box yMin] >= $y2 || [$box xMax] <= $x1 || [$box xMin] >= $x2} continue
    set site [$row getSite]
    set step [$row getSpacing]
    lassign [$row getOrigin] origin_x origin_y
    set name [$row getName]
    set orient [$row getOrient]
    set direction [$row getDirection]
    set west_sites [expr {($x1 - $origin_x) / $step}]
    set east_x [expr {$origin_x + (($x2 - $origin_x + $step - 1) / $step) * $step}]
    set east_sites [expr {([$box xMax] - $east_x) / $step}]
    odb::dbRow_destroy $row
    if {$west_sites > 0} {
        odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient $direction $west_sites $step
    }
    if {$east_sites > 0} {
        odb::dbRow_create $block ${name}_east $site $east_x $origin_y $orient $direction $east_sites $step
    }
}

# Put each SM's pins on the die edge straight outside its partition's lane pins, in the same order
set placed 0
dict for {number inst} $partitions {
    set box [$inst getBBox]
    set north [expr {$number < $columns}]
    set edge_y [expr {$north ? $die_height - $pin_length / 2 : $pin_length / 2}]
    foreach mterm [$part_master getMTerms] {
        set name [$mterm getName]
        set lane 0
        foreach pattern $lane_ports {
            if {[string match $pattern $name]} { set lane 1 }
        }
        if {!$lane} continue
        set port sm${number}_$name
        if {[$block findBTerm $port] eq "NULL"} { error "floorplan: no port $port for [$inst getName]/$name" }
        set shape [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
        set layer [[$shape getTechLayer] getName]
        set width [um [$shape getDX]]
        # Mirroring about the x axis keeps the x of every pin
        set x [expr {[um [$box xMin]] + [um [expr {([$shape xMin] + [$shape xMax]) / 2}]]}]
        place_pin -pin_name $port -layer $layer -location [list $x $edge_y] -pin_size [list $width $pin_length] \
            -force_to_die_boundary
        incr placed
    }
}
puts "floorplan: $placed lane pins on the north and south edges"

# Put the west-end pins in the spine on the horizontal layers
set west_names {}
foreach pattern $west_ports {
    foreach port [get_ports $pattern] { lappend west_names [get_name $port] }
}
puts "floorplan: [llength $west_names] pins on the west edge"
set_io_pin_constraint -pin_names $west_names -region left:[expr {$spine_bottom + 0.5}]-[expr {$spine_top - 0.5}]
place_pins -hor_layers $west_layers -ver_layers {M3 M5} -min_distance 2 -min_distance_in_tracks

# Create a placement region at the target utilization
proc make_region {name x1 y1 x2 y2 insts} {
    set region [odb::dbRegion_create $::block $name]
    odb::dbBox_create $region [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
    $region setRegionType EXCLUSIVE
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
        $group addInst $inst
    }
    set area [cell_area $insts]
    set region_area [expr {($x2 - $x1) * ($y2 - $y1)}]
    puts [format "floorplan: region %s, %d cells, %.0f um2 in %.2f x %.2f um, utilization %.1f%%" \
        $name [llength $insts] $area [expr {$x2 - $x1}] [expr {$y2 - $y1}] [expr {100 * $area / $region_area}]]
    return [list $area $region_area]
}

# Gather the west-end cells and each column's stages
set west_cells {}
foreach pattern $west_modules {
    lappend west_cells {*}[module_leaves $pattern]
}
set column_cells [lrepeat $columns {}]
foreach modinst [$block getModInsts] {
    set master [[$modinst getMaster] getName]
    foreach pattern $column_modules {
        if {![string match $pattern $master]} continue
        if {![regexp {gen_column\\?\[(\d+)\\?\]} [$modinst getHierarchicalName] -> column]} {
            error "floorplan: [$modinst getHierarchicalName] has no column"
        }
        lset column_cells $column [concat [lindex $column_cells $column] [[$modinst getMaster] getLeafInsts]]
    }
}

# Place the west-end logic at full spine height from the west edge
# A column whose middle the west end reaches has its stages placed among that
# logic, since a region east of it would send the column's buses back west.
set spine_rows [expr {$spine_top - $spine_bottom}]
set first_column 0
while 1 {
    set west_length [snap [expr {[cell_area $west_cells] / $target_utilization / $spine_rows}] $site_width]
    if {$first_column == $columns} break
    set box [[dict get $partitions $first_column] getBBox]
    if {([um [$box xMin]] + [um [$box xMax]]) / 2 > $west_length} break
    lappend west_cells {*}[lindex $column_cells $first_column]
    incr first_column
}
set region_figures [list [make_region west_end 0 $spine_bottom $west_length $spine_top $west_cells]]
set taken [list [list 0 $west_length]]

# Place each column's stages under the middle of its column, east of any earlier region
set east_end $west_length
for {set column $first_column} {$column < $columns} {incr column} {
    set cells [lindex $column_cells $column]
    set box [[dict get $partitions $column] getBBox]
    set centre [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
    set length [snap [expr {[cell_area $cells] / $target_utilization / $spine_rows}] $site_width]
    set x1 [snap [expr {max($centre - $length / 2, $east_end)}] $site_width]
    set x2 [expr {$x1 + $length}]
    set y1 $spine_bottom
    set y2 $spine_top
    # Keep the region clear of the keep-out by taking only the corridor's height
    if {$x2 > [lindex $keepout 0] && $x1 < [lindex $keepout 2]} {
        set y2 [lindex $keepout 1]
        set length [snap [expr {[cell_area $cells] / $target_utilization / ($y2 - $y1)}] $site_width]
        set x2 [expr {$x1 + $length}]
    }
    lappend region_figures [make_region column$column $x1 $y1 $x2 $y2 $cells]
    lappend taken [list $x1 $x2]
    set east_end $x2
}

# Leave the rest of the spine to routing under a partial placement blockage
lappend taken [list $die_width $die_width]
set free_x 0
foreach span [lsort -real -index 0 $taken] {
    lassign $span x1 x2
    if {$x1 > $free_x} {
        set blockage [odb::dbBlockage_create $block [dbu $free_x] [dbu $spine_bottom] [dbu $x1] [dbu $spine_top]]
        $blockage setMaxDensity $spine_blockage_density
    }
    set free_x [expr {max($free_x, $x2)}]
}

# Report the regions' utilization and that of the spine, channels and strips
set region_area 0.0
set region_cells 0.0
foreach figure $region_figures {
    lassign $figure cells area
    set region_cells [expr {$region_cells + $cells}]
    set region_area [expr {$region_area + $area}]
}
set top_cells [cell_area [$block getInsts]]
set channel_area [expr {2 * ($columns - 1) * $partition_channel * $part_height}]
set spine_area [expr {$die_width * $spine_rows - $keepout_length * $keepout_depth + $channel_area}]
set strip_area [expr {2 * $die_width * $strip}]
puts [format "floorplan: regions %.0f of %.0f um2, utilization %.1f%% against %.0f%%" \
    $region_cells $region_area [expr {100 * $region_cells / $region_area}] [expr {100 * $target_utilization}]]
puts [format "floorplan: top cells %.0f um2, utilization %.1f%% over the spine and channels (%.0f um2), %.1f%% with the strips" \
    $top_cells [expr {100 * $top_cells / $spine_area}] $spine_area [expr {100 * $top_cells / ($spine_area + $strip_area)}]]
