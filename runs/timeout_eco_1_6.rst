timeout_eco_1_6
===============

This run makes release 1.6, whose cluster event timeout also runs while the
cluster port's ready is low, as a metal-only change on the routed 1.5 top
(``make egid_x28_gated-timeout-final``). It starts from the 1.5 top rebuilt
in the working build, whose routed DEF equals that of the 1.5 release byte
for byte (``make release-1.5-check``), applies the pin table
``flow/egid_x28_gated/timeout/pins.txt`` and runs the stages of release
1.4's change, with a routing stage of its own. It ran on 23 December 2026
at 8 threads. Sign-off judged the result in ``signoff_record_1_6``.

Finding the change
------------------

The RTL change (``eco/timeout/rtl.patch``) gives the scheduler's timeout
condition ``(load_pending | cluster_held) & cluster_head_valid &
~track_head_valid``, with ``cluster_held`` tied to ``~clu_ready``. On the
routed 1.5 netlist the pending register ``u_load_sequencer.pending_q``
drives its QN net ``_03348_`` into the inverter ``_12216_``, whose output
``_07356_`` (load_pending) reaches three gates: ``_12217_`` (the copy start),
``_13436_`` (the register's own next state) and the AND3 ``_12277_``, whose
output is the timeout condition that feeds the nine counter registers and
the cluster drop. The cluster feeder's ready register ``ready_q`` drives its
QN net ``_03338_`` into the inverter ``_09010_``, whose output ``net3473``
is the ready signal that goes to the port and to the feeder's take logic.

The enable ``load_pending | ~clu_ready`` is therefore ``~(~load_pending &
clu_ready)``: a spare inverter on ``_07356_`` and a spare NAND2 of its
output and ``net3473``, whose output takes the place of ``_07356_`` on
``_12277_/B``. Spare group 5 stands between the two registers, 10 um from
the feeder's inverter and 10 um from the AND3, and holds both cells.

A first table took the NAND2's inverted input from ``_03348_`` directly,
one cell fewer, and was routed by release 1.4's routing stage, which holds
only the change's new nets to M2 to M4. The router gave the new branches of
the two old nets 12 shapes on held layers, V4 vias and M5 wire: 3 on
``_03348_``, which also carries the pending register's scan output to the
next flop of its chain and has wire on M5 and M6, and 9 on ``net3473``. The
routing comparison failed. The table now takes ``_07356_`` through a spare
inverter instead, and the change has a routing stage of its own
(``flow/egid_x28_gated/timeout/route.tcl``) that holds every changed net to
M2 to M4. None of the six nets has wire above M3, which the stage checks
first, so each keeps its wire.

Stages
------

=======  =====================================================================
stage    what it did
=======  =====================================================================
connect  read the routed 1.5 database, checked each row of the pin table
         against its 1.5 net, moved the six pins and created the two new
         nets (``load_pending_n`` and ``timeout_enable``)
cut      cut each moved pin's branch from its old net in the routed DEF: 5
         of 16 statements of ``_07356_``, 2 of 38 of ``spare_g05_tie_high``
         and 1 of 77 of ``spare_g05_tie_low``, none on a held layer
route    held every changed net to M2 to M4, routed the six nets again in one
         incremental global route, and in detail with the change's nets
         first and without timing
finish   checked wiring, rule markers and antennas, wrote the database, DEF,
         netlist, parasitics and the spare inventory
=======  =====================================================================

=====================================  ==========================================
figure                                 result
=====================================  ==========================================
pins moved                             6
spares used                            4 of 360: ``spare_g05_inv_0`` and
                                       ``spare_g05_nand2_1``, beside 1.4's two
cells added, removed, moved, resized   none
nets rerouted                          6 of 18,307 (``routing_changes.txt``):
                                       ``_07356_``, ``load_pending_n``,
                                       ``net3473``, ``spare_g05_tie_high``,
                                       ``spare_g05_tie_low``,
                                       ``timeout_enable``
wire, via and patch statements         12 removed, 65 added
changes on V4, M5 to M9, Pad           0
GDS layers that differ from 1.5's      M1, V1, M2, V2, M3, V3, M4
rule markers, wiring faults, antennas  0, 0, 0
=====================================  ==========================================

The GDS comparison with 1.5 (``scripts/compare_gds_layers.py`` on the
level's two GDS files) found 4 VIA12 and 3 VIA23 instances removed and 6,
11 and 14 VIA12, VIA23 and VIA34 instances added in the top cell, and wire
pieces on M2, M3 and M4, with every cell, the tiles and every other layer
equal.

Timing
------

Every pin of the six nets, on the 1.5 top and on 1.6, from the layout
stage's extraction (``make egid_x28_gated-timeout-touched``, reports
``touched_1_5.txt`` and ``touched_1_6.txt``), in ps:

==============================  ===============  ===============  ===========
pins                            setup, SS        hold, FF         slew, SS
                                1.5 / 1.6        1.5 / 1.6        1.5 / 1.6
==============================  ===============  ===============  ===========
``_12277_/B``, the AND3         +314.1 / +197.4  +56.2 / +52.3    54.1 / 43.3
``_07356_``, worst              +314.1 / +197.4  +47.6 / +52.0    54.1 / 87.2
``net3473`` to the port buffer  +134.5 / +99.4   +54.8 / +55.7    30.1 / 59.0
``net3473``, feeder's NAND2     +381.6 / +343.6  +70.8 / +74.1    30.1 / 59.0
spare inverter and NAND2        (tied) / +197.4  (tied) / +52.3   24.7, 43.3
==============================  ===============  ===============  ===========

The timeout condition now arrives two gates later and keeps 197 ps. The
ready net carries the new branch, 3.9 to 4.9 fF against 1.2 to 1.8, and the
port's output path loses 35 ps, with 99 ps left. The layout stage's worst
setup slack in the functional mode at SS is +14.4 ps against 1.5's +16.0 ps
(its own aim, tighter than sign-off's). The worst path of both is the same,
``clu_data[62]`` to ``u_cluster_feeder.kept_q[0]``, which passes no pin of
the change: it reads +15.3 ps against +16.0 ps on a second timing of both
databases, and the 0.7 ps is taken to be the coupling of the new M2 to M4
wires beside its nets, which was not traced further. Hold at FF reads
+5.7 ps against +3.4 ps.

.. figure:: timeout_change.png
   :width: 700

   The change's window: the cut branches dashed, the added wires in red,
   the two spares and the AND3 marked (``make
   egid_x28_gated-timeout-picture``).

Not checked here
----------------

The stage's timing is the layout tool's; sign-off's timing, equivalence
with the 1.6 RTL, the frozen check against the 1.5 top and the full rule
deck are in ``signoff_record_1_6``. The four-state reset check and the bench
runs are on the RTL (``timeout_edges_1_6`` and the level's function checks).
