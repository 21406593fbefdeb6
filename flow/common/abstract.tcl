# Partition abstract

source flow/common/setup.tcl
open_stage 4_place

write_abstract_lef -bloat_occupied_layers $build_dir/$top.lef
