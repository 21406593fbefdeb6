# Partition abstract

source flow/common/setup.tcl

# Take the placed partition unless a later stage is named
# The placed partition already uses every layer up to its top, so the top
# level can start from it, and the routed abstract must come out the same.
set stage [expr {[info exists ::env(ABSTRACT_STAGE)] ? $::env(ABSTRACT_STAGE) : "4_place"}]
open_stage $stage

# Block every layer in use over the whole die
set file [expr {$stage eq "4_place" ? "$build_dir/$top.lef" : "$build_dir/$stage.lef"}]
write_abstract_lef -bloat_occupied_layers $file
