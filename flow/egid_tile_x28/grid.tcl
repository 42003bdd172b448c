# egid_tile_x28 power grid: that of the 1.x tile, whose straps the top's
# grid lands on.
source flow/egid_tile/grid.tcl
