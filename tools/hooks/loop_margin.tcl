# Setup margin on the grouping loop

set loop [loop_registers]
set_path_margin -setup -from $loop -to $loop $loop_setup_target
set loop_margin $loop_setup_target
