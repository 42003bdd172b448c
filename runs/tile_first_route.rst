tile_first_route
================

This run takes ``egid_tile`` from its placed database
(``tile_first_placement``) through the clock tree, routing and the GDS, and
signs off the result. It is made with ``make egid_tile-gds``, and the sign-off
with ``make egid_tile-signoff``. From the clock tree on, every stage loads
the LVT libraries at SS and FF and both modes, so that each repair sees four
scenes: ``func`` and ``shift`` at SS and at FF. The timer aims at sign-off's
reading, crosstalk included.

Clock tree
----------

The tree is built from ``clk`` at the middle of the south edge, with its wires
estimated on M5 (19 ohm/um) and its skew bounded at 20 ps. The builder then
balances the branches behind the 99 clock gates against the free ones::

    [INFO CTS-0901]  Latency 192.3 - 200.9 ps, skew 8.6 ps, largest slew at a register 32.7 ps, wire 8366 um
    [INFO CTS-0018]     Created 413 clock buffers.
    [INFO CTS-0102]  Path depth 5 - 6

The constraints are then read again with the tree taken as built, so that the
port budgets count from the mean arrival at the registers. Setup repair
(10 ps margin) and hold repair (12 ps margin) follow at both corners in both
modes. Hold repair added 2,241 buffers, most of them on shift paths from one
scan flop to the next and on the input registers, whose minimum input delay
is 0 against the mean arrival. The buffer trees of ``scan_en`` and
``test_mode`` are kept as the placement built them, since setup repair had
rebuilt 566 of their ``SE`` branches from inverters in an earlier trial.

On the routed and extracted tile, the 2,878 registers behind the clock gates
and the 1,647 free ones see the clock at nearly the same time.

=================  ============  ============  ============
scene              gated         free          all
=================  ============  ============  ============
SS, mean (ps)      182.5         181.6         182.2
SS, range (ps)     176.5-188.7   179.3-185.6   176.5-188.7
FF, mean (ps)      109.7         111.6         110.4
FF, range (ps)     104.7-113.8   108.2-114.4   104.7-114.4
=================  ============  ============  ============

Each latency is taken midway between a register's early and late arrival,
as the port budgets count it.

Routing
-------

Signals route on M2 to M6 and the clock on M4 to M6, within the tile's limit
of M6. Global routing keeps a quarter of each layer free for the detailed
router. It ends with two gcell edges one track over that reduced capacity,
both at (63, 48) to (63, 51) um east of the feature slices, and no edge over
the real capacity::

    [INFO GRT-9038] Overflow of the first routes: 2305 tracks on 1618 gcell edges, 54 edges short of tracks.
    [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (33.1, 45.6) (35.3, 47.9) um: 105% of what detailed routing can fill; 0.6% of the die is above 100%.

The layers are used from 26 % (M2) to 42 % (M4). Setup and hold were repaired
again on the global routes (225 hold buffers) and the moved cells routed
again. Detailed routing took six iterations from 4,761 violations to none,
with 172,400 um of wire and 334,000 vias. The repair stage after routing
found every scene above its targets (setup 0 ps, hold 6 ps) on the extracted
wires and changed nothing. Fillers and decap cells fill every row. The
router's own check, the wiring check and the antenna check (the kit has no
antenna rules) are clean on the finished layout.

Results
-------

All figures are the worst over the scene, in ps. Hold at FF binds.

==========================  ======  ======  ======  ======
stage                       setup   setup   hold    hold
                            SS      FF      SS      FF
==========================  ======  ======  ======  ======
tree built, before repair   +15.3   +242.8  -34.0   -26.3
after tree repair           +32.4   +219.3  +26.1   +12.0
global routes               +22.8   +220.4  +23.8   +8.9
after repair on them        +31.6   +216.3  +27.5   +10.1
routed, extracted           +37.4   +217.2  +28.7   +11.1
sign-off, func              +43.0   +224.5  +30.3   +12.1
sign-off, shift             +4083   +4264   +30.3   +12.1
==========================  ======  ======  ======  ======

No scene has a failing endpoint after the tree repair. The flow reads setup
6 ps below sign-off and hold 1 ps below it. The latest path at sign-off runs
from ``u_inverse_pt.seed_t2_q[3]`` to ``u_inverse_pt.estimate_t3_q[12]`` (T2
to T3). The worst hold at FF is a scan path between neighbours of a chain,
``u_leaf_select.leaf_q[113]`` to the ``SI`` of
``u_load_regs.g_tree[12].g_leaf[6].leaf_q[2]``, which is checked in both
modes. Flat timing over both levels reads hold 4 to 6 ps worse inside a tile,
which leaves some 6 ps.

The cell area grew from 3,764 um2 after placement to 4,103 um2 (25,934
cells), and the utilization from 60.8 % to 66.3 %, taps included and fillers
left out. No cell is SLVT.

Sign-off
--------

The whole sign-off ran on the finished layout at four jobs. It passes
every check but two::

    PASS  slack        30 of 30 items passed
    PASS  clocks       10 of 10 items passed
        pass port_skew/func/FF/clk 0.0036657 ns (at most 0.048), u_input_regs.cluster_q[58]$_DFF_P_/CLK at 0.1142, mean 0.1105; 0 of 181 port registers over
        pass slew/func/TT 22.042 ps (at most 60), u_load_regs.g_tree[1].g_node[6].field_q[12]$_DFF_P_/CLK; 0 of 4525 pins over
    PASS  ir           2 of 2 items passed
        pass drop/VDD 0.37057 % (at most 0.5), 2.59 mV at clkbuf_leaf_2_clk (60.156, 49.41)
    PASS  drc          3 of 3 items passed
        note: the deck ran on 36 of the die's 72 windows; --seed draws others
        note: 19035 markers lie in 11 rules that stock blocks break too, and are not judged
    FAIL  structure    5 of 6 items passed
        fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input": pair_cluster[62], pair_cluster[63], pair_track[62], pair_track[63]
    ERROR record       0 of 1 items passed
        error run: runs/signoff.csv has no row for egid_tile: run once with --record, and commit it

=================================  ============  ============  ============
clock figure                       SS            TT            FF
=================================  ============  ============  ============
mean arrival at the registers      182 ps        136 ps        111 ps
port registers off the mean        2.9 ps        2.8 ps        3.7 ps
=================================  ============  ============  ============

The skew over all registers is 10.9 ps and the worst clock-pin slew at TT is
22.0 ps. Power on the tile's random workload is 13.5 mW at TT, and the
static drop with each net fed from its 14 M6 pin straps is 0.37 % of the
supply (2.6 mV). The other checks (electrical, sdc, constrained, exceptions,
placement, routing, lvs, power, gatesim, equiv, rtl, crossings) pass, and so
do the function checks.

The verdict lines of the run are kept in ``tile_first_route_signoff.txt``,
and a picture of the routed tile, made with ``make
build/egid_tile/final.png``, in ``tile_first_route.png``.

The structure check fails on bits 63:62 of ``pair_track`` and
``pair_cluster``. They carry the word type, which the spine has decoded, and
the tile's input registers take bits 61:0 alone, so these four inputs need an
``[[allow]]`` entry. The record check wants a run with ``--record`` once the
rest passes.

Project checks
--------------

``make egid_tile-final-check`` holds the finished DEF to the floorplan and
scan targets, as the placement check does, and adds three checks: every
feature and score register still inside its own stretch of its slot's row,
the utilization without fillers (at most 70 %), and the SLVT share (at most
35 % of the cells)::

    PASS utilization: 66.3 % after routing, at most 70.0 %
    PASS slvt_share: 0 of 25934 cells SLVT (0.0 %), at most 35 %
    PASS chains: lengths {2262 2263}
    PASS scan_enable: 0 of 4525 SE pins off the scan_en tree
    PASS slice_places: 166 slice registers, 0 outside their own stretch of their row

``make egid_tile-shift`` runs the final netlist in the simulator with the
kit's cell models, in shift mode at 200 MHz. It drives random bits into both
chains and compares each output, from the edge that fills its chain, with
the bit that entered as many edges before, inverted for the odd chain::

    shift: chain 0, 601 bits compared, 0 wrong
    shift: chain 1, 600 bits compared, 0 wrong
    SHIFT PASS

Checks seen to fail
-------------------

- The shift simulation of a copy of the final netlist in which one flop's
  ``SI`` was moved to the net ahead of the flop before it, so that chain 0
  skipped a flop, ended with ``chain 0, 601 bits compared, 326 wrong`` and
  ``SHIFT FAIL``, exit 1.
- The layout check of a copy of the final DEF with ``score_q[3]`` moved 4 um
  east gave ``FAIL slice_places: 166 slice registers, 1 outside their own
  stretch of their row``.
- The layout check of a copy with every cell renamed to its SLVT twin gave
  ``FAIL slvt_share: 25934 of 25934 cells SLVT (100.0 %)``.
- Before the scan trees were kept, the layout check of the routed tile gave
  ``FAIL scan_enable: 566 of 4525 SE pins off the scan_en tree``.
- The repair stage after routing was run once with a hold target of 20 ps,
  which it called for, and its repair left the layout routed and clean.

Run times
---------

On 8 threads, the clock tree stage took about 70 s, routing 45 s, the
repair stage 15 s, finishing 15 s, the GDS merge 15 s and the shift
simulation 1 s. The whole sign-off took 26 minutes at four jobs, and the
second drc draw 25 minutes at two.

Not checked
-----------

The drc deck runs on 36 of the die's 72 windows. A second draw with
``--only drc --seed 7``, which met 19,487 stock markers against 19,035 and so
other windows, passed as well, but the windows of the two draws were not
listed. Timing was judged on the tile alone. The hold margin for flat timing rests on the figure measured on
another design, until the top's flat timing runs.
