# Release 1.1: the candidate score floor, made as an ECO on the routed 1.0
# top. The limits are the top's, the tile is the hardened 1.0 tile, and the
# RTL and bench are the patched copies that make writes to the build folder.
include = ["signoff/egid.limits.toml", "signoff/egid_bumps.toml"]
design = "designs/egid_floor.json"

[files]
synth = "build/egid_floor/synth.v"
def = "build/egid_floor/final.def"
gds = "build/egid_floor/final.gds"

# The ECO starts from the routed 1.0 top and keeps its ports, pin shapes,
# pin order, outline and the place of every 1.0 cell. It removes only the
# fillers that lay wholly inside its window around the candidate register,
# so that the new cells find free sites, and fills the window again after
# routing. Sign-off's placement rule leaves fillers out, and an except entry
# that matches no change fails, so the removed fillers are listed in
# signoff/egid_floor_removed_fillers.txt instead, which make holds to the
# ECO's own record (egid_floor-fillers-check).
[frozen]
start = "build/egid/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

# The ECO's own targets. Each bounds what the ECO may change beyond the
# frozen rules above.
#
# The floor unit is 86 cells as synthesized, and each of the 13 chains that
# it joins gets a buffer of its own; repair of the ECO's paths may add some
# dozens more. Sign-off counts no fillers here. A count over 150 would mean
# that repair reaches far beyond the ECO's own nets.
[[goal]]
figure = "cells_added"
max = 150

# Every 1.0 cell stays where it is, at its size, and none is removed. The
# fillers of the window are not counted by sign-off; their list is held to
# the ECO's record by make (egid_floor-fillers-check).
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# The ECO routes the nets of its own cells and the 1.0 nets that they tap:
# 53 register outputs, the 20 D nets of the candidate register, 13 chain
# nets, the scan enable and clock leaves it joins, about 240 in all. More
# than 300 would mean that the router moved unrelated wires.
[[goal]]
figure = "nets_rerouted"
max = 300

[[mode]]
name = "func"
sdc = ["constraints/egid_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/egid_shift.sdc"]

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
lef = "build/egid_tile/views/egid_tile.lef"
gds = "build/egid_tile/final.gds"
lib = { slow = "build/egid_tile/views/egid_tile_SS.lib", typical = "build/egid_tile/views/egid_tile_TT.lib", fast = "build/egid_tile/views/egid_tile_FF.lib" }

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
