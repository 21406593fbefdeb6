# anqing_stt wire values

source $::platform_dir/setRC.tcl

# Give the mesh layers their resistance
# The platform leaves M8 and M9 at zero, which stops a power grid analysis; the
# values are the extraction rules'.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
