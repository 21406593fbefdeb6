# ASAP7 kit settings

set platform_dir $::env(PLATFORM_DIR)
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set site asap7sc7p5t
set site_width 0.054
set row_height 0.27
set tap_cell TAPCELL_ASAP7_75t_R
set rc_script $platform_dir/setRC.tcl
set tracks_script $platform_dir/openRoad/make_tracks.tcl

# Cells kept out of synthesis and repair
# DFFHQx4 has no scan twin, and the x1p and xp sizes are hard to route.
# Scan flops and clock gates go in only by script or by hand.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* SDF* ICG*}

# Cell LEF of a Vt flavour (R, L, SL)
proc cell_lef {vt} {
    return $::platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Slow-corner Liberty of a Vt flavour
proc cell_liberty {vt} {
    set files {}
    foreach lib [lsort [glob $::platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}VT_SS_nldm_*.lib*]] {
        if {![string match *FAKE* $lib]} { lappend files $lib }
    }
    return $files
}

# Macro views
# The SRAMs have one Liberty file, which serves every timing corner.
proc macro_lef {master} { return $::platform_dir/lef/$master.lef }
proc macro_liberty {master} { return $::platform_dir/lib/NLDM/$master.lib }
proc macro_liberty_at {master corner} { return [macro_liberty $master] }

# Liberty of a Vt flavour at a process corner (SS, TT, FF)
# The FF corner ships a second release of one cell family with the same cells, so only the first is read.
proc cell_liberty_at {vt process} {
    set files {}
    set families {}
    foreach lib [lsort [glob $::platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}VT_${process}_nldm_*.lib*]] {
        if {[string match *FAKE* $lib] || ![regexp {^asap7sc7p5t_([A-Z]+)_} [file tail $lib] -> family]} continue
        if {$family in $families} continue
        lappend families $family
        lappend files $lib
    }
    return $files
}

# Process corner of each timing corner
set corner_process {slow SS typical TT fast FF}

# Layout of the cells and the KLayout technology
proc cell_gds {vt} { return $::platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds }
set klayout_tech $platform_dir/KLayout/asap7.lyt
set extraction_rules $platform_dir/rcx_patterns.rules
set filler_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
