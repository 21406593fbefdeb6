# Repair on extracted wires

# Repair setup, hold and limits round by round, routing again after each
# round and undoing a round that loses.
repair_routed_timing -setup_margin $setup_margin -hold_margin $routed_hold_margin \
    -hold_args [list -max_buffer_percent $hold_buffer_percent] -extract_args [list -ext_model_file $extraction_rules]
set wiring_faults [check_wiring]
puts "flow: $wiring_faults wiring faults"
