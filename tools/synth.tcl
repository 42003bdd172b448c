# egid synthesis

set top $::env(TOP)
set out $::env(LEVEL_BUILD)

set_thread_count $::env(THREADS)

# libraries
read_liberty -dont_use $::env(DONT_USE) {*}$::env(LIB_FILES)

# sources
read_rtl -top $top {*}$::env(RTL_FILES)

# Keep every register of the source under its own name and polarity, so that
# sign-off's register check and the equivalence proof pair them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# constraints
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

synthesize -stages $out/synth_stages
report_results
report_cell_usage > $out/synth_cells.rpt
report_checks -path_count 20 > $out/synth_timing.rpt
write_netlist $out/synth.v
