# anqing_stt placement

source flow/common/setup.tcl
source flow/anqing_stt/report.tcl
open_stage 3_grid
set_routing_layers -signal $signal_layers -clock $clock_layers

# Add the free cells between the strips to the region whose columns they stand in
# Repair buffers and glue cells join no group, and the legalizer keeps them out
# of the fenced regions. A cell in the spine beside a full region would then
# land in a strip under a partition, far from the logic it serves.
proc adopt_cells {} {
    set block [ord::get_db_block]
    set partitions [lmap inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::partition_master} continue
        $inst getBBox
    }]
    set low [tcl::mathfunc::min {*}[lmap box $partitions { $box yMin }]]
    set high [tcl::mathfunc::max {*}[lmap box $partitions { $box yMax }]]
    set adopted 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} continue
        lassign [$inst getLocation] x y
        if {$y < $low || $y >= $high} continue
        foreach region [$block getRegions] {
            set box [lindex [$region getBoundaries] 0]
            if {$x >= [$box xMin] && $x < [$box xMax]} {
                [lindex [$region getGroups] 0] addInst $inst
                incr adopted
                break
            }
        }
    }
    puts "flow: $adopted free cells joined their regions"
}

# Place, timing-driven on ideal clocks
global_placement -timing_driven -density $place_density
estimate_parasitics -placement

# Soften the spine's partial blockages once the cells are spread
# The legalizer takes a partial blockage for a full one, which would fail the
# taps in its rows and keep repair buffers out. DEF allows a blockage to be
# either soft or partial, so the density limit is dropped.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        $blockage setMaxDensity 0
        $blockage setSoft
    }
}

# Buffer the ports next to their pins and repair slew, load and fanout
# The lane ports' buffers are legalized into the strips beside their pins. The
# functional constraints hold the scan enable and test mode constant, and the
# repair passes over constant nets, so their case analysis is lifted meanwhile.
unset_case_analysis [get_ports $test_ports]
buffer_ports -buffer_cell $port_buffer
repair_design
set_case_analysis 0 [get_ports $test_ports]
adopt_cells
detailed_placement

# Repair setup, with a margin for the wires that global routing adds
estimate_parasitics -placement
repair_timing -setup -setup_margin $place_setup_margin
adopt_cells
detailed_placement
check_placement
global_connect
check_stage

estimate_parasitics -placement
report_top_stage 4_place
report_modules 4_place
save_stage 4_place
write_verilog -remove_cells [list $tap_cell] $build_dir/4_place.v
