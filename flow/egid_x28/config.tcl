# egid_x28 flow settings: the top of the 1.122 GHz grade
#
# The grade runs the 1.x top's settings with its own clock, libraries, grid
# and scan targets; only what differs is set here.
source flow/egid/config.tcl

# design
set sdc_file constraints/egid_x28_func.sdc
set modes {
  func constraints/egid_x28_func.sdc
  shift constraints/egid_x28_shift.sdc
}

# scan
# Synthesis picks flip-flops of any threshold voltage; each is swapped for
# the scan twin of its own flavour.
set scan_flops {}
foreach vt {L R SL} {
  foreach size {1 2 3} {
    lappend scan_flops DFFHQNx${size}_ASAP7_75t_$vt SDFHx${size}_ASAP7_75t_$vt
  }
}

# The sixteen chains keep the lengths of release 1.1, so that each keeps its
# inversion at scan_out and the chip's test files do not change: 2,475
# flops on chains 0, 1, 2, 4, 6, 7 and 8 and 2,474 on the others (the
# integration notes, section Scan).
set scan_chain_lengths {
  2475 2475 2475 2474 2475 2474 2475 2475
  2475 2474 2474 2474 2474 2474 2474 2474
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

# routing
# Detailed routing starts only from global routes without overflow. M6 is
# the spine's bus layer over the memories and holds no cell pins, so its
# global routes keep a tenth of its tracks for the detailed router's
# detours instead of a quarter: the spine was sized for the bus to take 64%
# of M6, which a quarter held back and the grid's via stacks leave no room
# for.
set route_without_overflow 1
set route_layer_adjustments {M6 0.10}

# clock
# The grade evens out its clock's branches on the global routes by the size
# of every buffer of a branch, not of its last buffer only (see the step's
# own notes): up to three rounds, each aiming at the branches' mean, until
# they lie within 3 ps; a branch within 1 ps of its aim is left as it is.
set route_clock_step flow/egid_x28/route_clock.tcl
set clock_route_rounds 3
set clock_route_spread 3.0
set clock_route_tolerance 1.0
set clock_route_chain_buffers {
  BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
}

# On the routed wires, the padding buffer in front of the taps' hub is
# sized to bring the top's registers' mean clock arrival at SS nearest
# 1.1's, 363.6 ps (the integration notes, section Clock).
set eco_clock_step flow/egid_x28/eco_clock.tcl
set clock_eco_arrival 363.6
