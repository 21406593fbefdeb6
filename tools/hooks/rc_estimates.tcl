# Estimates from the extraction rules

# Estimate wires from the rules that extraction reads, so that repair on
# estimated wires sees the values that extraction will give.
set_extraction_rules_file $extraction_rules
