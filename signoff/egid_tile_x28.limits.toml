# egid_tile_x28 limits: the tile at 28 times the bunch clock

kind = "block"
kit = "asap7"
# twice the tile estimate of 26,000 cells
cells = 52000

[limits]
# tile share of the 3% static drop, the top has 2.5%
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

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

# pair in to score out
[[goal]]
figure = "bench_tile_latency_cycles"
max = 15

# outline of release 1.1, 85.212 x 77.22 um
[[goal]]
figure = "die_area_um2"
max = 6581
