egid_first_route
================

This run takes the top partition ``egid`` from its placed database through
the clock tree, routing, the GDS and sign-off, with the eight tiles as the
routed tile's abstract and views (``TILE_VIEWS_SOURCE = final``). It is made
with ``make egid-gds`` and signed off with ``signoff run`` on
``signoff/egid.toml`` and the additions listed under Sign-off. From the clock
tree on, every stage loads both modes at SS and FF. The whole flow from
synthesis to the GDS takes about five minutes on 8 threads.

.. image:: egid_first_route.png

Clock tree
----------

The tree follows the plan. A buffer at the ``clk`` pin drives a trunk,
buffered every 60 um along the spine's middle, to a hub at the die's middle
(x = 188.4 um). The hub drives one branch to each column's pair of tiles,
which ends in a buffer beside each tile's ``clk`` pin, and a second hub
behind three padding buffers. The second hub drives six branches, to taps in
the west band (x = 7.5 um), in the four columns (57.6, 144.8, 232.1 and
319.3 um) and in the east band (369.4 um). The tree builder builds the tree
below each tap (one or two levels, 8 to 70 buffers).

The tile's insertion delay is read from its SS and FF views
(``max_clock_tree_path``, 176 to 187 ps at SS and 110 to 117 ps at FF for
edges of 0 to 40 ps). Every branch is padded with BUFx4 cells up to the
latest, which is set by the tiles of columns 0 and 3, and the size of each
branch's last buffer then trims what is left. The memories' clock pins are
taken off the clock before the tree is built, and each memory then hangs on
a buffer of its own beside the leaf buffer of its nearest register, sized to
that register's arrival. ``scan_en`` and ``test_mode`` run along the spine
through a buffer at each column, and their trees get a slew repair with a
fifth of the limit in hand.

The trunk and branches are kept out of later repairs. After global routing
the branch ends are sized again toward the branches' mean, since some
branches' wires run longer than the placement's estimate.

==========  ===========  ===========  =========  ===========
branch      cts, SS      groute, SS   buffers    of them
                                                 padding
==========  ===========  ===========  =========  ===========
west        425.1        463.0        5          1
column_0    431.2        457.3        3          0
column_1    430.4        453.7        3          2
column_2    427.3        457.1        3          2
column_3    427.4        456.6        4          1
east        424.9        459.3        5          1
tiles_0     423.4        461.0        3          0
tiles_1     424.0        464.3        3          2
tiles_2     423.5        463.9        3          2
tiles_3     423.8        465.4        3          0
==========  ===========  ===========  =========  ===========

The figures are the mean arrival at a branch's registers in ps, a tile's
taken as its pin's arrival plus its insertion delay. The global routes read
about 30 ps slower than the placement's estimate, and the extracted layout
as fast again. The routed top, read flat with the tile's routed netlist and
parasitics in each copy (``make egid-clock-latency``), gives these
latencies:

=====================  ==============  ==============
figure (ps)            SS              FF
=====================  ==============  ==============
top registers, mean    433.6           262.9
top registers, range   420.2 - 448.2   255.9 - 273.1
tiles' registers       427.5 - 450.3   263.1 - 285.7
tile means             433.1 - 443.8   268.8 - 281.7
memory clock pins      434.5 - 457.2   264.4 - 277.3
all registers, skew    30.2            29.8
taps' spread           16.7            11.6
=====================  ==============  ==============

The taps' registers lie within 16.7 ps of one another, against the plan's
20 ps, and each tile's registers within 10 ps (SS) and 19 ps (FF) of the
top's mean. The script fails on a tile more than 30 ps from the top's mean
or taps more than 20 ps apart. On a copy of the netlist with ``u_tile_0``
clocked straight from the hub it failed::

    Error: clock_latency.tcl, 116 clock at SS: u_tile_0 registers -122.6 ps from the top's, ...

The top's latency of about 430 ps at SS is set by the tiles: the clock needs
about 250 ps to reach the far tiles' pins, and the tile adds 182 ps.

What changed during the run
---------------------------

The first tree padded each tap's branch on its own (five to nine buffers),
hung the memories' clock pins on register leaf nets and bought buffers every
40 um. Its latency was 500 ps at SS. A leaf that took two memory clock pins
came 30 ps late, and on-chip variation over 290 ps of unshared branch cost
hold on every path between columns. Hold repair stopped at its buffer limit
(3,480) with 4,014 ends short, and ``rst_n`` missed its bound by 122 ps::

    func_ss     -123.4    -637.7    -74.6  -19965.9    510.6    500.7    565.4   64.6

The reset's input delay counted from a reference register, whose 500 ps of
latency ``set_max_delay -ignore_clock_latency`` does not remove, so
``rst_n`` now has its delay against the clock port. The taps' common padding
moved in front of the second hub, the memories got buffers of their own,
the spacing went to 60 um, and the hold margin fell from 12 to 5 ps, since
the timer's sign-off aim already holds back for crosstalk. The tree then
reached +2.2 ps setup and +18.3 / +5.6 ps hold after repair.

On the first routed layout, column 0's branch came 14 ps late, and flat
timing read the taps 26.6 ps apart. The trim after global routing brought
that to 16.7 ps. Sign-off then failed the slew at the tiles' ``test_mode``
pins (1.04 ns, limit 0.30) and at the ``scan_en`` tree's second level
(0.43 ns, limit 0.32), whose port nets spanned the die. The chains along
the spine and the slew repair cleared both.

Routing
-------

Signals route on M2 to M7 and the clock on M4 to M7. Global routing keeps a
quarter of each layer free and ends with no edge over the real capacity,
574 edges over the reduced one, 481 of them on M6, which carries the spine's
buses::

    [INFO GRT-9010] 574 gcell edges exceed the adjusted capacity by 623 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (2.3, 100.3) (4.6, 102.6) um: 100% of what detailed routing can fill; 0.0% of the die is above 100%.

The busiest layers are M6 (30 %) and M4 (28 %). Detailed routing took six
iterations from 1,034 violations to none, in 21 s, with 340,000 um of wire.
The router's check, the wiring check and the antenna check are clean on the
finished layout.

Results
-------

Worst slack over each scene in ps, as the flow reads it (with its aim at
sign-off), then as sign-off and flat timing read it.

==========================  ======  ======  ======  ======  ========
stage                       setup   setup   hold    hold    cells
                            SS      FF      SS      FF
==========================  ======  ======  ======  ======  ========
placement (ideal clock)     +100.0                  -5.1    13,830
tree built, before repair   -18.1   +161.9  -68.5   -43.1
after tree repair           +2.2    +163.5  +18.3   +5.6    16,868
global routes               -133.8  +207.0  +7.7    -0.4
after repair on them        -37.2   +169.2  +27.0   +6.6
routed, extracted           +10.2   +184.2  +27.2   +6.1    20,392
sign-off (top, views)       +80.4                   +10.7
flat, both levels           +37.5   +236.3  +30.4   +7.4
==========================  ======  ======  ======  ======  ========

The shift mode meets with more than 400 ps of setup and the same hold in
every row. Flat timing (``make egid-flat-timing``) reads each level's final
netlist and parasitics. Its setup at SS is a path inside the tiles (the tile
alone reads +37.2 ps). On a copy with ``u_tile_0`` clocked from the
``clk`` port it failed on hold::

    flat: func min at SS misses by -143.7 ps:
    Error: flat_timing.tcl, 41 flat timing at SS fails in 2 checks

Hold repair added about 5,000 buffers over the clock tree and routing
stages. Most stand on paths between columns and behind the input ports,
where on-chip variation acts on about 300 ps of clock path that the two ends
do not share.

Sign-off
--------

Sign-off ran on this layout with every check but drc, on a copy of
``signoff/egid.toml`` with three additions: the tiles' ``scan_in`` pins held
at 0 under ``[[inserted]]`` (the RTL ties them, and the scan stage joins
them to the top's chain segments), a ``[[crossing]]`` of scheme ``reset``
for ``rst_n``, and ``[power]`` with 36 bumps from
``scripts/bump_points.tcl`` and each tile at the 13.5 mW of its own run.
It took 15 minutes on 3 jobs. Setup and hold passed in both modes at every
corner (setup +80 ps, hold +11 ps on the tiles' views), and so did clocks,
port budgets, equivalence with the synthesized netlist and the RTL, lvs,
routing, gatesim, coverage and mutants. The drop is 2.23 % on VDD and
2.08 % on VSS at TT, against 2.5 %::

    PASS  ir           2 of 2 items passed, 788 s
            note: static, with ideal supplies: VDD at the 159 points of power.sources; VSS at the 156 points of power.sources

The bumps stand 32.4 um apart in three rows, at the middle of each tile row
and of the spine, with VDD and VSS alternating, each a 16 um pad centred on
an M9 strap of its net. With the first mesh (1.6 um straps every 10.8 um)
and bumps 43.2 um apart, VSS dropped 3.7 % at the register files of column
0, whose VSS bumps stood 40 um away, and most of that lay in the memories'
thin M5 straps on their way to the M8 straps. The mesh now has 1.2 um
straps every 5.4 um on M8 and M9, which halves those M5 runs and puts three
straps of each net under every bump.

These items still fail:

=====================  ==================================================
item                   figure and cause
=====================  ==================================================
electrical slew        ``scan_en_tree_1_*_buffer/A`` 0.329 ns at SS, limit
                       0.320 ns, 9 pins: the placed tree's second level
                       drives 32 first-level buffers over a quarter of the
                       spine, and reads 28 % slower routed than estimated
electrical             ``trk_valid`` reaches an AND gate with no buffer: a
port_buffers           setup repair removed the buffer that placement put
                       on the port
levels                 the tile's whole run did not yet pass on this GDS
record                 ``runs/signoff.csv`` has no row for ``egid``
drc                    stopped after 10 of its 160 windows, with markers
                       that stock blocks do not give (below)
=====================  ==================================================

The first 10 windows of drc, all across the spine, gave 107 markers of
``M6.W.2`` in every window, on M6 shapes 54 nm wide and 1.15 um long
under the M8 straps, 5.4 um apart (at x = 2.865 and 8.265 um, y = 96.3 to
97.5 um). These are the grid's via stacks from the spine's M5 straps up to
M8, so the rule binds the grid rather than the router. The same windows gave
48 of ``M4.S.2``, 37 of ``GCUT.AUX.1``, 4 of ``M5.W.5``, 2 of ``M2.A.1`` and
1 of ``V1.M2.EN.2`` in the spine's cells and wires, which the tile's own
windows did not show and which are still to be read.

Other checks
------------

The layout check on the final DEF (``make egid-final-check``) passed: spine
use 28.5 %, tiles and channels (2.0 um), memory orientation and rows, pin
edges and order, ``clk`` 14 nm from the spine's middle, the 512
pass-through flops in their bands in pin order, the 16 chains through their
tiles, the ``scan_en`` tree and the routing layers. With one stage-2 flop
moved to x = 200.016 um it failed::

    FAIL pass_bands: 512 pass-through flops in their bands in pin order {pass_out bit 17 at (200.016, 89.640), off its band or its pin's row}

The scan shift simulation (``make egid-scan-shift``) shifts random bits
through all 16 chains of both levels' final netlists, 2,473 and 2,474 flops
each, and compares 300 bits a chain: ``SHIFT PASS`` in 9 s. With chain 3's
length given one flop long it failed with 145 wrong bits.

Not checked
-----------

The memories have typical views only, so every path through them and
their power are estimates. The tile's insertion delay comes from its
views, and the tiles' registers read up to 10 ps from that figure in flat
timing.
