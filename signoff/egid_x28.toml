# Release 1.2: the top of the 1.122 GHz grade. Its function is release 1.1's,
# synthesized whole from the patched RTL that make writes to the build
# folder, and it reads the grade's tile as its hardened block.
include = ["signoff/egid_x28.limits.toml", "signoff/egid_bumps.toml"]
design = "designs/egid_x28.json"

[files]
synth = "build/egid_x28/synth.v"
def = "build/egid_x28/final.def"
gds = "build/egid_x28/final.gds"

# The grade takes the place of the 1.1 top in the chip: its ports, pin
# shapes, pin order and outline are those of the released 1.1 top, while
# its cells are placed and routed anew. The M9 supply straps are pins, so
# they keep their 1.1 shapes too.
[frozen]
start = "build/egid_floor/final.def"
keep = ["ports", "pins", "pin_order", "outline"]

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
lef = "build/egid_tile_x28/views/egid_tile.lef"
gds = "build/egid_tile_x28/final.gds"
lib = { slow = "build/egid_tile_x28/views/egid_tile_SS.lib", typical = "build/egid_tile_x28/views/egid_tile_TT.lib", fast = "build/egid_tile_x28/views/egid_tile_FF.lib" }
# the grade tile's own sign-off run
report = "build/signoff/egid_tile_x28/report.json"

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
