# Release 1.2: the tile of the 1.122 GHz grade, resynthesized and laid out
# anew at 891 ps with the LVT, SLVT and RVT libraries, in the outline and
# with the pins of the 1.1 tile.
include = "signoff/egid_tile_x28.limits.toml"
design = "designs/egid_tile_x28.json"

[files]
synth = "build/egid_tile_x28/synth.v"
def = "build/egid_tile_x28/final.def"
gds = "build/egid_tile_x28/final.gds"

# The grade takes the place of the 1.1 tile, which is the 1.0 tile: its
# ports, pin shapes, pin order and outline are those of the released tile,
# while its cells are placed and routed anew.
[frozen]
start = "build/egid_tile/final.def"
keep = ["ports", "pins", "pin_order", "outline"]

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
