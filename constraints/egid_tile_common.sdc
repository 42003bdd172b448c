# egid_tile constraints shared by both modes

# Times are in ps and loads in fF. Each mode file sets period, scan_enable
# and the two port budgets before it sources this file.

# clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 29 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# mode pins
# Case analysis holds scan_en and test_mode at the mode's values, because both
# are static in every mode and only the stated mode's paths are timed.
set_case_analysis $scan_enable [get_ports scan_en]
set_case_analysis $scan_enable [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
# Every tile input, clk too, is driven by a repeater of the top, and every
# output goes over the spine to a register of the top.
set tile_inputs [get_ports {rst_n pair_* load_* scan_in*}]
set tile_outputs [get_ports {score_* scan_out*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [concat [get_ports clk] $tile_inputs]
set_load 4 $tile_outputs

# port budgets
# The tile is timed from the mean clock arrival at its registers, which the
# top matches to its own spine registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# inputs: pair, load bus, scan data, and rst_n from a top register
set_input_delay {*}$outside -max $tile_input_budget $tile_inputs
set_input_delay {*}$outside -min 0 $tile_inputs

# outputs: score and scan data
set_output_delay {*}$outside -max $tile_output_budget $tile_outputs
set_output_delay {*}$outside -min 0 $tile_outputs
