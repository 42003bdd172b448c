# egid_tile_x28 flow settings: the tile of the 1.122 GHz grade
#
# The grade runs the 1.x tile's settings with its own clock, libraries and
# outline; only what differs is set here.
source flow/egid_tile/config.tcl

# design
set sdc_file constraints/egid_tile_x28_func.sdc
set modes {
  func constraints/egid_tile_x28_func.sdc
  shift constraints/egid_tile_x28_shift.sdc
}

# floorplan
# The outline is that of release 1.1 (85.212 x 77.22 um), so that the grade
# takes the place of the 1.1 tile with the same pins. The core keeps its
# 1.08 um margin.
set core_size {83.052 75.06}

# scan
# Synthesis picks flip-flops of any threshold voltage; each is swapped for
# the scan twin of its own flavour.
set scan_flops {}
foreach vt {L R SL} {
  foreach size {1 2 3} {
    lappend scan_flops DFFHQNx${size}_ASAP7_75t_$vt SDFHx${size}_ASAP7_75t_$vt
  }
}

# finishing
# The filler step fills each gap with cells of its neighbours' implant, so
# it needs fillers and decaps of all three flavours.
set filler_cells {}
foreach vt {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend filler_cells ${cell}_ASAP7_75t_$vt
  }
}
