# Partition timing views

source flow/common/setup.tcl
set corner [dict get {slow SS typical TT fast FF} $::env(VIEW_CORNER)]
puts "flow: stt_part view at $corner"

# Read the cells and macros at this corner alone
read_lef $tech_lef
foreach vt $cell_vts {
    read_lef [cell_lef $vt]
}
foreach macro $macro_masters {
    read_lef [macro_lef $macro]
}

# Take the first release of each cell family
# The FF corner ships a second release of one family with the same cells.
foreach vt $cell_vts {
    set families {}
    foreach lib [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}VT_${corner}_nldm_*.lib*]] {
        regexp {^asap7sc7p5t_([A-Z]+)_} [file tail $lib] -> family
        if {[string match *FAKE* $lib] || $family in $families} continue
        lappend families $family
        read_liberty $lib
    }
}
foreach macro $macro_masters {
    read_liberty [macro_liberty $macro]
}
read_db $::env(PART_DB)

# Read the partition's constraints without pin drivers
# A driving cell on the clock port would be counted into every arc of the
# view. The derates stay, because the top derates no setup or hold arc of a
# view, so that paths into the partition would read short there.
rename set_driving_cell {}
proc set_driving_cell {args} {}
read_sdc $flow_sdc
source $rc_script

estimate_parasitics -placement
write_timing_model -library_name stt_part_$::env(VIEW_CORNER) $::env(VIEW_FILE)
