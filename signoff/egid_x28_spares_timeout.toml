# Release 1.3.1: the 1.3 top, whose cluster event timeout also runs while
# the cluster port's ready is low, as a change on its routed database with
# two spare cells, and the spares tile as its hardened block. The limits
# are those of release 1.3. Equivalence compares the changed netlist with
# the 1.2.1 RTL, which 1.3.1 shares, synthesized with the grade's
# settings.
include = ["signoff/egid_x28.limits.toml", "signoff/egid_bumps.toml"]
design = "designs/egid_x28_timeout.json"

[files]
synth = "build/egid_x28/timeout/synth.v"
def = "build/egid_x28_spares/timeout/final.def"
gds = "build/egid_x28_spares/timeout/final.gds"

# A metal-only change on the 1.3 top: every cell keeps its place, size and
# orientation, fillers too, and only pins move between nets. The ports, pin
# shapes, pin order, outline and clock tree stay, and every wire, via and
# fill shape from V4 up is held. Logic and netlist cannot hold, since the
# change alters the timeout counter's and the cluster drop's next state.
[frozen]
start = "build/egid_x28_spares/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "placement", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]

# The change's own targets: no cell added, removed, moved or resized.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The change rewires six nets: the two spares' inputs from their tie nets,
# the pending signal, the cluster ready, and its two new nets. More than
# twice that would mean that the router moved unrelated wires.
[[goal]]
figure = "nets_rerouted"
max = 12

[[mode]]
name = "func"
sdc = ["constraints/egid_x28_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/egid_x28_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.sv"]

[[macro]]
name = "egid_tile"
lef = "build/egid_tile_x28_spares/views/egid_tile.lef"
gds = "build/egid_tile_x28_spares/final.gds"
lib = { slow = "build/egid_tile_x28_spares/views/egid_tile_SS.lib", typical = "build/egid_tile_x28_spares/views/egid_tile_TT.lib", fast = "build/egid_tile_x28_spares/views/egid_tile_FF.lib" }
# the spares tile's own sign-off run
report = "build/signoff/egid_tile_x28_spares/report.json"

# The stall run, which the design's list of at most twelve runs leaves out
# for the loadwait run. An extra bench does not count at a release.
[[extra_bench]]
top = "egid_tb"
files = ["build/egid_floor/timeout/source/tb/egid_tb.sv"]
plusargs = ["+test=stall +case=build/egid_floor/timeout/source/tests/cases/top_config.txt +seed=2"]

[[inserted]]
hold = { scan_en = 0, "u_tile_*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into sixteen chains after the floorplan"

# Drivers and loads of every port. The locked budgets above bind the
# functional mode; the shift mode keeps the same budgets on the functional
# ports, and the scan ports take half the shift period (the specification,
# section Test). In the functional mode scan_in reaches no register, and
# scan_out is held to 100 ps outside the block, the share of a test pin's
# multiplexer at the chip's edge, since no neighbor samples it at speed.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "trk_*"
modes = ["shift"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]

[[timing.port]]
name = "clu_*"
modes = ["shift"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]

[[timing.port]]
name = "cand_*"
modes = ["shift"]
output_ns = [0.0, 0.43]

[[timing.port]]
name = "pass_*"
modes = ["shift"]
input_ns = [0.0, 0.48]
output_ns = [0.0, 0.48]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.48]
output_ns = [0.0, 0.1]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# At 16 trees the sum of sixteen signed 8-bit leaves lies in -2048 to 2032,
# so the 12-bit clamp, which the specification keeps for any tree count,
# never acts.
[[coverage.exclude]]
module = "egid_tile_score_sum"
text = ["if (total > SCORE_MAX) begin", "end else if (total < SCORE_MIN) begin"]
reason = "the score clamp cannot act at NUM_TREES = 16: sixteen 8-bit leaves sum to -2048 .. 2032"

# The asynchronous reset enters the two-stage synchronizer of u_reset.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous and enters the two-stage synchronizer u_reset.u_sync"
