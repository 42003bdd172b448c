include = "signoff/egid_tile.limits.toml"
design = "designs/egid_tile.json"

[files]
synth = "build/egid_tile/synth/netlist.v"
def = "build/egid_tile/final/final.def"
gds = "build/egid_tile/final/final.gds"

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
