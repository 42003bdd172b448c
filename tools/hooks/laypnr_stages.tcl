# place and route commands of the layout stages

# Build the clock tree with its skew bounded. Unbounded, the tree builder
# spends skew on timing.
proc build_clock_tree {args} {
  clock_tree_synthesis {*}$args -max_skew $::clock_max_skew
}

# Extract the routed wires with the kit's rules for timing.
proc extract_routed {} {
  set_extraction_rules_file $::platform/rcx_patterns.rules
  extract_parasitics -for_timing
}

# Check the routed wiring and give the number of faults.
proc check_routed_wiring {} {
  check_wiring
}

# Repair setup, hold and limits on the routed database, routing each
# change and extracting again after it.
proc repair_routed {setup_margin hold_margin} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $::platform/rcx_patterns.rules]
}

# Mend what routing left on a routed database, such as a ring of wire on a
# net that an ECO extended, and give the number of faults left.
proc mend_routed_wiring {} {
  finish_route
}
