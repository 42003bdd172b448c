# egid constraints shared by both modes

# Times are in ps and loads in fF. Each mode file sets period and
# scan_enable before it sources this file.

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

# The three memories have only a typical view, so they are derated by 10 %.
set memories [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# drivers and loads
set inputs [get_ports {clk rst_n trk_valid trk_data* clu_valid clu_data* pass_in* scan_in*}]
set outputs [get_ports {trk_ready clu_ready cand_* pass_out* scan_out*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $inputs
set_load 4 $outputs

# port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# track and cluster streams, adjacent regionizer
set stream_inputs [get_ports {trk_valid trk_data* clu_valid clu_data*}]
set stream_outputs [get_ports {trk_ready clu_ready}]
set_input_delay {*}$outside -max 380 $stream_inputs
set_input_delay {*}$outside -min 0 $stream_inputs
set_output_delay {*}$outside -max 380 $stream_outputs
set_output_delay {*}$outside -min 0 $stream_outputs

# candidates
set_output_delay {*}$outside -max 430 [get_ports cand_*]
set_output_delay {*}$outside -min 0 [get_ports cand_*]

# pass-through bus, distant neighbors
set_input_delay {*}$outside -max 480 [get_ports pass_in*]
set_input_delay {*}$outside -min 0 [get_ports pass_in*]
set_output_delay {*}$outside -max 480 [get_ports pass_out*]
set_output_delay {*}$outside -min 0 [get_ports pass_out*]

# scan data, from and to the chip's test pins at the die edges
# The tester drives scan_in and samples scan_out only at the shift clock, so
# the shift mode gives both half of its 5 ns period. In the functional mode
# scan_in reaches no register (scan_en is 0) and scan_out has no neighbor,
# so scan_out keeps only 100 ps outside the block for a test pin multiplexer.
set_input_delay {*}$outside -max $scan_input_budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_output_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# asynchronous reset
# rst_n is asynchronous and enters a two-stage synchronizer near the west
# pins. Its wire to the first stage is bounded to half a cycle, and hold is
# cut because the synchronizer, not the timing, resolves a late release.
# Its delay counts from the clock port, not from a register: the bound
# leaves out the registers' latency, but not that of a reference pin.
set_input_delay -clock clk 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency 480 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
