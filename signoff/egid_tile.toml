include = "signoff/egid_tile.limits.toml"
design = "designs/egid_tile.json"

[files]
synth = "build/egid_tile/synth.v"
def = "build/egid_tile/final.def"
gds = "build/egid_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/egid_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/egid_tile_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into two chains after the floorplan"

# Partition budgets of the tile's ports, derived in the specification, section
# Floorplan: every input goes straight to a register and every output comes
# from one, so the top keeps 600 ps of each tile-facing path.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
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
