# Hold repair on the routed layout

# Mend hold on extracted wires and keep setup, routing again after each round
# and undoing a round that loses.
repair_routed_timing -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin \
    -hold_args [list -max_buffer_percent $hold_buffer_percent] -extract_args [list -ext_model_file $extraction_rules]
