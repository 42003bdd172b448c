# egid_x28_gated limits: the grade top with its memory clocks gated

kind = "block"
kit = "asap7"
# twice the top's own estimate of 15,000 cells
cells = 30000

[limits]
# top share of the 3% static drop, each tile has 0.5%
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# memory power assumed for the drop, spent per access, so scaled by 28/26
[power.macro_mw]
fakeregfile_64x64 = 3.24
fakeregfile_128x64 = 4.31
fakeram7_128x64 = 4.31

# functional clock, 1.122 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.891
uncertainty_ns = [0.008, 0.029]

# scan shift at 200 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.029]

# track stream, adjacent regionizer
[[timing.port]]
name = "trk_*"
modes = ["func"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]

# cluster stream, adjacent regionizer
[[timing.port]]
name = "clu_*"
modes = ["func"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]

# candidates
[[timing.port]]
name = "cand_*"
modes = ["func"]
output_ns = [0.0, 0.43]

# pass-through bus, distant neighbors
[[timing.port]]
name = "pass_*"
modes = ["func"]
input_ns = [0.0, 0.48]
output_ns = [0.0, 0.48]

# eight pairs a cycle, a full event in 384 cycles
[[goal]]
figure = "bench_event_cycles"
max = 384

# last input word to last candidate
[[goal]]
figure = "bench_event_latency_cycles"
max = 410

# outline of release 1.1, 376.866 x 202.5 um
[[goal]]
figure = "die_area_um2"
max = 76316

# top power on the workload run, with the memories' clocks gated by their
# port enables: 1.4 reads 220.35 mW, the gating saves at least 33.6 mW
[[goal]]
figure = "power_mw"
max = 190
