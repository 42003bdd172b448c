# Release 1.3: the grade tile with twelve groups of spare cells, added as
# an ECO on its routed 1.2 database. The function, and so the synthesized
# netlist that equivalence compares with, is the grade tile's.
include = "signoff/egid_tile_x28.limits.toml"
design = "designs/egid_tile_x28.json"

[files]
synth = "build/egid_tile_x28/synth.v"
def = "build/egid_tile_x28_spares/final.def"
gds = "build/egid_tile_x28_spares/final.gds"

# The spares tile is a drop-in for the 1.2 tile. Every 1.2 cell keeps its
# place and size, the ports, pin shapes, pin order and outline stay, and
# the clock tree keeps its cells, places and sinks, with the spare flops
# as its only added sinks. The logic holds too, with the spare flops as
# its only added registers, since they feed nothing. The netlist cannot
# hold, since the spares are added cells, nor can the base layers, since
# the spares stand where fillers stood.
# Sign-off leaves fillers out of its placement rule, and an except entry
# that matches no change fails, so the fillers that the ECO removed are
# listed in signoff/egid_tile_x28_spares_removed_fillers.txt instead,
# which make holds to the ECO's own record
# (egid_tile_x28_spares-fillers-check).
[frozen]
start = "build/egid_tile_x28/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = ["spare_g*_flop_*"]
reason = "the spare flip-flops are added registers that feed nothing, clocked from leaves of the ungated register tree, so each is an added sink of the tree and an added register of the logic"

# The ECO's own targets. Each bounds what it may change beyond the frozen
# rules above.
#
# Twelve groups of 18 cells each; sign-off counts no fillers here.
[[goal]]
figure = "cells_added"
max = 216

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# The ECO routes its own nets again, the 24 tie nets and the 12 clock leaves that took a spare flop, 36 in all, and the
# router may move a few neighbours' wires. More than twice its own nets
# would mean that it moved unrelated wires.
[[goal]]
figure = "nets_rerouted"
max = 72

[[mode]]
name = "func"
sdc = ["constraints/egid_tile_x28_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/egid_tile_x28_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into two chains after the floorplan"

# Partition budgets of the tile's ports, derived in the specification, section
# Grade: the tile keeps its 360 ps of the 1.x budget, so the top keeps 531 ps
# of each tile-facing path at 891 ps.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.531]
output_ns = [0.0, 0.531]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# At 16 trees the sum of sixteen signed 8-bit leaves lies in -2048 to 2032,
# so the 12-bit clamp, which the specification keeps for any tree count,
# never acts.
[[coverage.exclude]]
module = "egid_tile_score_sum"
text = ["if (total > SCORE_MAX) begin", "end else if (total < SCORE_MIN) begin"]
reason = "the score clamp cannot act at NUM_TREES = 16: sixteen 8-bit leaves sum to -2048 .. 2032"

# The type bits of each pair word are decoded by the top's feeders before the
# word reaches a tile, so the tile registers only bits 61:0.
[[allow]]
what = "unread_input"
names = ["pair_track[62]", "pair_track[63]", "pair_cluster[62]", "pair_cluster[63]"]
reason = "bits 63:62 carry the stream word's type, which the top decodes; the tile reads bits 61:0"
