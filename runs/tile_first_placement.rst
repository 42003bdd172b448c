tile_first_placement
====================

The first run of the tile flow takes ``egid_tile`` (``NUM_TREES`` at 16)
from synthesis through timing-driven placement with ``make egid_tile-place``.
Timing is read at SS with the scan flops and clock gates in place, 5 % early
and late derates on cells and nets, and 29 ps of setup uncertainty. Clocks are
ideal with no latency: at this stage a common insertion delay cancels on
paths between registers, and the port budgets count from the mean arrival.
The timer aims at sign-off's reading, crosstalk included.

Floorplan
---------

The core is sized from the synthesized cell area with every flip-flop counted
as its scan twin (3,596.7 um2) at 58 % and the plan's height to width ratio.
It comes out at 83.05 x 75.06 um in a die of 85.21 x 77.22 um, against the
plan's 80 x 72 um, because the tile has 20,636 cells and not the 3,300 um2
the plan assumed. The 190 pins sit on the south edge on M5, clk 18 nm from
the middle of the edge. The grid has rails on M1 and M2 and straps on M5 and
M6, with the M6 straps as supply pins. 420 taps and 556 end caps keep every
cell within 25 um of a tap.

The 4,525 flip-flops were swapped for their scan twins, and the first
placement stitched them into chains of 2,262 and 2,263 flops. The 12 score
registers and the 154 feature registers are fixed in 17 bit-ordered slices
of the central column, the score slice in row 2 and the feature slots from
row 116 every three rows.

Results
-------

=============================  ==========  ==========  ==========
figure                         floorplan   scan        placement
=============================  ==========  ==========  ==========
cells                          20,635      20,635      22,914
cell area (um2)                3,596.6     3,596.6     3,764.1
utilization, taps included     58.2 %      58.2 %      60.8 %
worst setup slack (ps)                                 +28.2
TNS (ps)                                               0
worst hold slack (ps)                                  +4.9
=============================  ==========  ==========  ==========

The placement target of -48 ps is met with 76 ps to spare. The latest paths
are the two products of the E/p chain::

    u_inverse_pt.reciprocal_q[2] -> u_eop.product_t5_q[20]      +28.2 ps  (T4 to T5)
    u_inverse_pt.reciprocal_q[2] -> u_eop.product_t5_q[21]      +30.2 ps
    u_inverse_pt.seed_t2_q[2]    -> u_inverse_pt.estimate_t3_q[12]  +39.4 ps  (T2 to T3)
    u_inverse_pt.reciprocal_q[2] -> u_eop.product_t5_q[16]      +40.4 ps
    u_inverse_pt.seed_t3_q[1]    -> u_inverse_pt.reciprocal_q[11]   +50.8 ps  (T3 to T4)

Placement added 183 port buffers, 268 buffers on the trees of scan_en and
test_mode, and sized 17 cells. Both the synthesized and the placed netlist
were proved equal to the RTL with scan held off, and the layout check and
sign-off's early run (constraints and taps) passed.

The stages took 6.7 s (synthesis), 2.0 s (floorplan), 4.8 s (scan) and
16.9 s (placement) on 8 threads, the layout check 7 s, both equivalence
proofs 75 s and the early sign-off run about 4 minutes.

Checks seen to fail
-------------------

Each check of the flow was run once on a bad input, in a scratch copy of the
project, and stopped the floorplan stage:

- With the output delays of the score ports taken out of the constraints,
  check_setup reported ``There are 13 unconstrained endpoints`` and the stage
  stopped with ``check_setup finds gaps``.
- With a port pattern ``scan_result*`` added to the tile outputs, reading the
  constraints gave ``[WARNING STA-0366] port 'scan_result*' not found`` and
  the stage stopped with ``reading ... gives warnings``.
- With VSS connected only to instances named ``u_*``, the stage stopped with
  ``16988 supply pins on no net``.
- With three macros placed through the database, one over another, one
  outside the core and turned R90, the macro check stopped with ``u_ram_a
  overlaps u_ram_b``, ``u_ram_c lies outside the core`` and ``u_ram_c has
  orientation R90``.

The layout check failed on a copy of the placed DEF in which the pin
``score_valid`` was moved to the north edge (its ``FIXED ( 43164 120 ) N``
changed to ``FIXED ( 43164 77100 ) S``)::

    FAIL pin_sides: 190 pins, 1 off the south edge or M5 {score_valid on M5 at (43.152, 76.980)}
    layout check: 1 failed

Not checked
-----------

Hold is read with ideal clocks and a minimum input delay of 0, so the figure
above says little. No clock tree is built, nothing is routed, and the shift
mode was judged only by sign-off's early run. The slices are not yet checked
after routing.
