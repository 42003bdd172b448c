tile_x28_first_placement
========================

This is the first run of the grade tile, ``egid_tile_x28``, and it decided
the course of release 1.2. It takes the 1.1 tile RTL (``NUM_TREES`` at 16)
through synthesis and placement at 891 ps with the LVT, SLVT and RVT
libraries, and on through the clock tree, routing, the repair stage after
routing and the finished layout, stage by stage as make runs them (``make
egid_tile_x28-gds``), on 8 threads. Timed at 891 ps, the 1.1 tile misses
setup at sign-off by 30.9 ps on the Newton step of the 1/pT unit (egid
design review, row 22). The question was whether that step still fails
after placement and repair with the SLVT share at its 35% limit, in which
case it would be split into two stages.

Timing is read at SS as in ``tile_first_placement``, with 5% derates,
29 ps of setup uncertainty and ideal clocks until the tree is built. From
the clock tree on, the figures are the flow's own scenes (both modes at SS
and FF), and after routing they rest on the layout tool's extraction.

Synthesis
---------

Synthesis mapped the tile with all three libraries, read LVT first, and
chose each cell's flavour. Its own report, with ideal clocks and wires by
fan-out alone, gives::

    cells 22034
    registers 4525
    area 3359.757
    worst slack -66.2366
    total negative slack -2789.8386

=================  ========  ========  ======  ============
cells              LVT       RVT       SLVT    SLVT share
=================  ========  ========  ======  ============
22,034             1,389     20,012    633     2.9%
=================  ========  ========  ======  ============

Most of the logic and 4,383 of the 4,525 flip-flops are RVT. The LVT count
includes one tie cell, which the layout stages do not count as a cell.

Placement
---------

The floorplan takes the 1.1 outline as a fixed core of 83.052 x 75.06 um in
a die of 85.212 x 77.22 um. With every flip-flop counted as its scan twin the
cells need 3,689.6 um2, 59.6% of the core, against 58.2% for the 1.0 tile.
The pins, taps, chains (2,262 and 2,263 flops) and the 17 register slices are
placed as in 1.0. Placement added 168 input and 15 output buffers and 268
buffers on the trees of ``scan_en`` and ``test_mode``, and the placed tile
reads::

    place: 25071 cells, cell area 3903.3 um2, core 6233.9 um2, utilization 63.1 %
    worst slack max 30.1
    tns max 0.0
    worst slack min 0.5

No endpoint fails at SS. The latest paths are those of the E/p chain, the
two stages of the Newton step among them::

    u_inverse_pt.seed_t3_q[2]    -> u_inverse_pt.reciprocal_q[4]     +30.1 ps  (T3 to T4)
    u_inverse_pt.reciprocal_q[2] -> u_eop.product_t5_q[15]           +32.2 ps  (T4 to T5)
    u_inverse_pt.reciprocal_q[2] -> u_eop.product_t5_q[19]           +33.8 ps
    u_inverse_pt.seed_t2_q[4]    -> u_inverse_pt.estimate_t3_q[11]   +35.6 ps  (T2 to T3)

The Newton step's first stage, the path that fails on the 1.1 tile, now
ends as follows::

     2    1.5   19.9   10.9  741.2 v _38692_/Y (OAI21x1_ASAP7_75t_SL)
     1    0.6   14.4   49.5  790.7 ^ _38693_/Y (XOR2x2_ASAP7_75t_R)
                14.4    7.3  798.0 ^ u_inverse_pt.estimate_t3_q[11]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                      -28.4  833.6   library setup time
                              35.6   slack (MET)

Of its 20 cells, 9 are SLVT, 9 LVT and 2 RVT, so it still has room for
faster cells. The placed netlist holds 912 SLVT cells of 25,071 (3.6%),
3,423 LVT and 20,736 RVT.

Decision
--------

The Newton step is not split. The split was to be made only if the step
still failed after repair with the SLVT share at its limit. After placement
no endpoint fails, both stages of the step keep +30 ps or more, and SLVT
stands at a tenth of its 35% limit. The grade therefore keeps the 1.1 RTL:
the tile latency stays 12 cycles, the event latency 373 of 410 cycles, and
the top's chains keep their 1.1 lengths.

Clock tree, routing and repair
------------------------------

The tree was built with the 1.x tile's settings from the LVT buffers they
name. It has 247 buffers in four levels, against 331 in five for the 1.0
tile, and its repair changed the flavour of 6,356 cells. Global routing
ended without overflow and detailed routing with 0 violations. The repair stage after routing found nothing to repair on the
extracted layout::

    scene          WNS  clk WNS       TNS     hold clk hold  hold TNS  latency      min      max   skew
    func_ss       46.5     46.5       0.0     37.9     37.9       0.0    163.6    158.1    167.7    9.7
    func_ff      221.7    221.7       0.0     10.1     10.1       0.0     98.8     93.7    102.6    8.9
    eco: no repair needed
    eco: 26144 cells, cell area 4104.3 um2, core 6233.9 um2, utilization 66.3 %

The finished layout has 26,144 cells, 3,640 LVT, 21,548 RVT and 956 SLVT
(3.7%), besides the tie cell. Its final stage reads +46.3 ps of setup at SS
and +10.1 ps of hold at FF, with no routing or antenna violation found by
the flow's own checks.

Before and after
----------------

The 1.0 tile (also that of 1.1) at 960 ps against the grade tile at 891 ps,
both from the same flow. The 1.0 figures are from its rebuild in the same
build folder, whose routed DEF equals that of the release.

==============================================  ==============  ==============
figure                                          1.0 tile        grade tile
                                                (960 ps)        (891 ps)
==============================================  ==============  ==============
synthesis cells                                 20,636          22,034
synthesis cell area (um2)                       3,266.8         3,359.8
synthesis worst slack / TNS, ideal (ps)         -69.4 / -791    -66.2 / -2,790
placement cells                                 22,914          25,071
placement utilization                           60.8%           63.1%
placement worst setup slack, SS (ps)            +28.2           +30.1
placement TNS, failing endpoints                0, 0            0, 0
SLVT cells at placement                         0               912 (3.6%)
setup slack after the clock tree, SS (ps)       +25.5           +29.4
clock tree levels, buffers                      5, 331          4, 247
setup slack after routing, SS (ps)              +30.0           +46.5
hold slack after routing, FF (ps)               +10.8           +10.1
clock insertion delay, SS / FF (ps)             165.0 / 100.0   163.6 / 98.8
finished cells, SLVT                            25,608, 0       26,144, 956
finished cell area (um2)                        4,106.2         4,104.3
routing violations                              0               0
==============================================  ==============  ==============

The grade tile has 69 ps less period and ends with 16.5 ps more setup slack
after routing, in the same outline and at the same area.

Sign-off
--------

The finished tile was then signed off in full with ``--record``
(``signoff run signoff/egid_tile_x28.toml -j 4 --record``, output in
``tile_x28_signoff.txt``): ``SIGNOFF PASS``, 28 checks passed, with
+65.1 ps of setup at SS, +11.4 ps of hold at FF and 13.75 mW. Its frozen
check holds the ports, pins, pin order and outline to the released tile.

Not checked here
----------------

- The flow's figures above rest on its own timing and checks. The
  equivalence proofs of the synthesized and the placed netlist, the layout
  checks (which hold the SLVT share), sign-off's early run and the scan
  shift of the finished netlist were not part of this run. The SLVT counts
  above are counts of the netlists.
- The kit's FF library of RVT gates gives ``XOR2`` and ``XNOR2`` an arc from
  ``A`` to ``Y`` that its SS library lacks, and the flow's timer passes that
  arc by. The flow's FF figures rest on the arcs that both libraries share,
  at 31 such cells in the finished tile.
- The hold figure at placement is read with ideal clocks and says little.
