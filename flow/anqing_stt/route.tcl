# anqing_stt global route

source flow/common/setup.tcl
source flow/anqing_stt/report.tcl
open_stage 4_place
set_routing_layers -signal $signal_layers -clock $clock_layers

# Route globally and keep the congestion table
tee -variable route_log {global_route -verbose -allow_congestion}
set table {}
set overflow ""
set inside 0
foreach line [split $route_log \n] {
    if {[string match *Final*congestion*report* $line]} { set inside 1 }
    if {!$inside} continue
    lappend table $line
    if {[regexp {^Total\s.*/\s*(\d+)\s*$} $line -> overflow]} break
}
if {$overflow eq ""} {
    error "route: no congestion table in the global route's output"
}
set channel [open $build_dir/reports/5_groute_congestion.rpt w]
puts $channel [join $table \n]
puts $channel "overflow $overflow"
close $channel
puts "flow: global route overflow $overflow"
report_wire_length -summary -global_route

estimate_parasitics -global_routing
check_stage
report_top_stage 5_groute
save_stage 5_groute

# Stop on overflow, after the database is saved for a look
if {$overflow > 0} {
    error "route: global route ends with an overflow of $overflow"
}
