tile_first_synthesis
====================

The first synthesis of ``egid_tile`` counts its cells. It ran on the tile RTL
with ``NUM_TREES`` at 16, the largest value the plan allows, against the
functional constraints at SS with the LVT libraries. Every register is kept
under its own name and polarity, and the 99 clock gates of the load
registers are kept as instantiated.

=====================  =========  ===========  ==========  ==================
``NUM_TREES``          cells      registers    area (um2)  clock gates
=====================  =========  ===========  ==========  ==================
16 (the RTL)           20,636     4,525        3,266.8     99
12 (trial)             16,679     3,751        2,619.7     75
=====================  =========  ===========  ==========  ==================

A tree costs about 990 cells and 162 um2, so the plan's estimate of 26,000
cells would need some 21 trees. At the largest allowed ensemble the tile stays
near 20,600 cells before scan and 22,700 after placement, and its floorplan
is sized from that figure rather than from the estimate.

The synthesis estimate of the layout meets 960 ps with 3 ps to spare::

    Note: [FLOW-040] 20636 cells, 4525 of them registers, area 3266.8; the clock
    of 960 ps is met with 3 ps to spare, by an estimate of the layout
    Note: [FLOW-046] the latest path runs from u_inverse_pt.seed_t3_q[3]$_DFF_P_/QN
    to u_inverse_pt.reciprocal_q[12]$_DFF_P_/D

Its own report, with ideal clocks and wires by fan-out alone, gives a worst
slack of -69.4 ps and a TNS of -791 ps before any repair. Placement recovers
all of it (see tile_first_placement).

Both the synthesized netlist and the placed one were proved equal to the RTL.
The trial at 12 trees was a scratch build and was not placed.
