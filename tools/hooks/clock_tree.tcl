# Clock tree options

# Bound the skew and the slew at the registers. Without a bound the tree
# builder spends skew on timing.
lappend clock_tree_options -max_skew $clock_max_skew -max_sink_slew $clock_max_slew
