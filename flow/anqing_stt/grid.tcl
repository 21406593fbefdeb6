# anqing_stt power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails of the spine, strips and channels, M7 straps over the whole die, and the M8 and M9 mesh
# The rails go straight up to M7, so the spine's horizontal buses on M4 and M6 meet no strap.
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width $strap_m7_width -spacing $strap_m7_spacing -pitch $strap_m7_pitch \
    -offset $strap_m7_offset
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $mesh_offset
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $mesh_offset
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch $v6_cut_pitch
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $v8_cut_pitch

# Land the M7 straps on the partitions' M6 straps
define_pdn_grid -name partition -macro -cells $partition_master -voltage_domains CORE
add_pdn_connect -grid partition -layers [list $part_supply_layer M7] -cut_pitch $v6_cut_pitch
