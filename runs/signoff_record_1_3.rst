signoff_record_1_3
==================

This run makes the sign-off record of both spares levels of release 1.3.
It is ``signoff run signoff/LEVEL.toml --out build/signoff/LEVEL -j 4
--record`` on the layouts of ``spares_eco_1_3`` in the working build, the
tile first (21:28 UTC on 21 December 2026, 24 minutes) and then the top,
which reads the tile's run (21:56 UTC, 61 minutes, drc 3,297 s of it). Both
wrote their main figures to ``runs/signoff.csv``. Every check's line is in
``signoff_record_1_3.txt``::

    SIGNOFF PASS egid_tile_x28_spares: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS egid_x28_spares: 30 passed; not applicable: antenna, rebuilt, faults, record

A whole run of the tile before the record run passed every check but
``record``, which found no row for the new level yet.

======================================  ==============  ==============  ==============  ==============
figure                                  1.2 tile        spares tile     1.2 top         spares top
======================================  ==============  ==============  ==============  ==============
setup slack, SS                         +65.1 ps        +66.1 ps        +59.0 ps        +56.0 ps
hold slack, FF                          +11.4 ps        +11.4 ps        +14.4 ps        +14.1 ps
output hold slack, FF                                                   +52.3 ps        +51.4 ps
registers' mean clock arrival, SS       162.7 ps        162.8 ps        364.6 ps        364.9 ps
registers' mean clock arrival, TT       121.4 ps        121.4 ps        275.0 ps        275.1 ps
registers' mean clock arrival, FF       98.6 ps         98.6 ps         223.9 ps        224.1 ps
cells added, moved, resized, removed    (start)         216, 0, 0, 0    (start)         360, 0, 0, 0
nets rerouted                           (start)         46              (start)         72
cell area                               4,104.4 um2     4,131.8 um2     2,473.5 um2     2,519.2 um2
wire length                             178,144 um      178,349 um      285,596 um      286,008 um
power (workload, TT)                    13.75 mW        13.80 mW        219.92 mW       220.35 mW
static IR drop                          0.37%           0.37%           2.23%           2.23%
======================================  ==============  ==============  ==============  ==============

The top's worst hold path at FF moved from a scan path out of
``u_broadcast.column_cluster_q[178]`` to one out of
``u_broadcast.tile_cluster_q[1]``, 0.3 ps shorter. Its worst setup path
is the same input path as in 1.2, ``pass_in[25]`` to the first pass-through stage, 3.0 ps
shorter in slack. Its cause was not traced further.

The frozen check compared each final DEF with the routed 1.2 DEF and found
ports, pin shapes, pin order, outline, placement, clock tree and logic
unchanged, with the exceptions that ``except`` allows, the 24 and 40 spare
flip-flops (``clock_tree: frozen.except allows 24 changes``, and the same
for ``logic``). Equivalence with the 1.2 synthesized netlists passed with
the spare flip-flops in the layouts. The goals held: no cell moved, resized
or removed, and 46 and 72 nets rerouted against bounds of 72 and 126.

The project's clock check of the spares top (``make
egid_x28_spares-clock-latency``), from this run's parasitics, read the
registers' mean arrival at +1.3, +0.0 and -0.6 ps from 1.1 at SS, TT and
FF, the port registers' at -1.0, -0.1 and +0.6 ps from the 1.1 top's, the
output hold slack at +51.4 ps at FF (at least +47.5), and the taps 11.0,
14.0 and 16.2 ps apart (at most 20). Flat timing over both spares levels
read setup +53.2 ps at SS and hold +11.6 ps at FF, against +52.1 and
+11.6 ps for 1.2.

What drc read
-------------

drc read 36 of the tile's 72 windows and 160 of the top's 798, as for 1.2.
Those windows reach 7 of the tile's 12 groups (1, 2, 4, 5, 7, 10 and 11)
and 16 of the top's 20 (all but 1, 9, 11 and 12), by the box where each
window's M1 to M3 reach. Two more drc runs of the spares tile alone, with
other draws (``signoff run signoff/egid_tile_x28_spares.toml --only drc
--seed 2`` and ``--seed 3``), passed on 36 windows each and reached groups
0, 3, 6 and 8 besides, so only the tile's group 9 and the top's groups 1,
9, 11 and 12 stand unread by sign-off's deck. Those were checked only by the
detailed router's own rule check in the ECO's finish stage, which found no
marker. A top run with another draw takes about an hour and was not made.
