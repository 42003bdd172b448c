timeout_mends
=============

This run makes releases 1.1.1, 1.2.1, 1.3.1 and 1.4.1: the 1.1, 1.2, 1.3
and 1.4 tops with the cluster event timeout of release 1.6, which also runs
while the cluster port's ready is low. Each is a change on the routed top
of its release, made in a folder below that release's build, so the
released layout keeps rebuilding beside it (``make
egid_floor_timeout-final``, ``egid_x28_timeout-final``,
``egid_x28_spares_timeout-final``, ``egid_x28_scores_timeout-final``). The
four routed tops were first held to their release runs' DEFs (``make
release-1.1-check`` to ``release-1.4-check``, all ``OK``). The run was made
on 23 December 2026 at 8 threads in the working build. Sign-off judged the
results in ``signoff_record_1_x_1``.

Finding the change
------------------

The RTL change is release 1.6's (``eco/timeout/rtl.patch``), whose
scheduler takes ``(load_pending | ~clu_ready)`` in the place of
``load_pending`` in its timeout condition. The grade top of 1.2 is
synthesized from the 1.1 RTL, and the 1.3 and 1.4 tops are changes on it,
so all three hold the gates that release 1.6 traced on the 1.5 top: the
AND3 ``_12277_`` of the timeout condition, whose input B is the pending
net ``_07356_``, and the cluster ready net ``net3473`` behind the feeder's
inverter ``_09010_``. The 1.1 top is synthesized at 960 ps and has names of
its own. Its pending register ``u_load_sequencer.pending_q`` drives
``_03335_`` into the inverter ``_12187_``, whose output ``_07330_`` reaches
the AND3 ``_12237_`` (input A), the copy start and the register's own next
state. The AND3's output feeds the counter's clear and the cluster drop.
The feeder's ready register drives the inverter ``_08992_``, whose output
``net3516`` is the ready signal to the port's buffers and to the feeder's
take logic.

On each top, the enable ``~(~load_pending & clu_ready)`` is an inverter on
the pending net and a NAND2 of its output and the ready net, whose output
takes the pending net's place on the AND3. The 1.3 and 1.4 tops use the
inverter and the NAND2 of spare group 5, as 1.6 does, with the same pin
table. The 1.1 and 1.2 tops have no spares, so a stage of their own
(``flow/timeout/cells.tcl``) first adds an ``INVx2`` and a ``NAND2x1``
(LVT) on filler sites between the two registers, at the points that each
top's settings name. It places each cell on the sites nearest its point
that only fillers cover, removes those fillers, fills the sites left free
with fillers of a prefix of its own, and fails if a new filler stands
outside the freed sites.

========  =================================================  ===================
top       added cells                                        fillers removed /
                                                             added
========  =================================================  ===================
1.1.1     ``eco_timeout_inv`` at (102.708, 101.520) R0,      4 / 3
          ``eco_timeout_nand2`` at (101.736, 101.520) R0
1.2.1     ``eco_timeout_inv`` at (103.842, 99.360) R0,       3 / 8
          ``eco_timeout_nand2`` at (102.654, 99.630) MX
========  =================================================  ===================

Stages
------

=======  =====================================================================
stage    what it did
=======  =====================================================================
cells    1.1.1 and 1.2.1 only: added the two cells on filler sites, as above
connect  checked each row of the pin table against the release's net, moved
         the six pins and created ``load_pending_n`` and ``timeout_enable``
cut      cut the AND3 pin's branch from the pending net in the routed DEF:
         11 of 24 statements of ``_07330_`` on 1.1.1, 5 of 16 of
         ``_07356_`` on the others, and on 1.3.1 and 1.4.1 the spares'
         branches from their tie nets (2 of 38 and 1 of 77 statements)
route    release 1.6's stage: held every changed net to M2 to M4, routed
         them again in one incremental global route, and in detail with the
         change's nets first and without timing
finish   checked wiring, rule markers and antennas, wrote the database, DEF,
         netlist, parasitics and the spare inventory
=======  =====================================================================

==========================  =============  =============  =============  =============
figure                      1.1.1          1.2.1          1.3.1          1.4.1
==========================  =============  =============  =============  =============
cells added                 2              2              0              0
spares used                 none           none           2 of 360       4 of 360 (2
                                                                         of 1.4)
nets rerouted               4 of 20,405    4 of 18,256    6 of 18,296    6 of 18,298
statements removed / added  15 / 46        9 / 74         12 / 65        12 / 65
changes on V4, M5 to Pad    0              0              0              0
rule markers, wiring        0, 0, 0        0, 0, 0        0, 0, 0        0, 0, 0
faults, antennas
layout-stage setup, SS      +23.7 (1.1:    +15.1 (1.2:    +15.8 (1.3:    +15.8 (1.4:
(ps)                        +23.7)         +15.2)         +15.8)         +15.8)
layout-stage hold, FF (ps)  +4.7 (+4.7)    +6.2 (+6.2)    +4.6 (+4.6)    +4.6 (+4.6)
==========================  =============  =============  =============  =============

The routing comparison (``make LEVEL-routing-check``) finds only the
change's nets changed and no change on a held layer on all four tops.

Timing
------

Every pin of the changed nets, on the release's top and on the change,
from the layout stage's extraction (``make LEVEL-touched``, reports
``touched_before.txt`` and ``touched_after.txt``), in ps; setup at SS and
hold at FF in the functional mode:

=============================  ===============  ===============  ===============
pins                           1.1 / 1.1.1      1.2 / 1.2.1      1.3 / 1.3.1 and
                                                                 1.4 / 1.4.1
=============================  ===============  ===============  ===============
AND3 timeout input, setup      +482.3 / +420.0  +312.3 / +194.8  +312.3 / +195.7
AND3 timeout input, hold       +43.4 / +34.9    +56.2 / +50.3    +56.2 / +50.3
ready net to the port buffer,  +129.5 / +101.5  +130.9 / +96.4   +127.1 / +92.1
setup
ready net load (fF)            1.52-2.01 /      1.18-1.82 /      1.18-1.82 /
                               3.52-4.44        3.82-4.91        3.85-4.93
=============================  ===============  ===============  ===============

The ready net carries the new branch, so the port's output path loses 28
to 35 ps on every top and keeps 92 ps or more. The timeout condition
arrives two gates later and keeps 195 ps or more.

Flat timing over both levels (``make LEVEL-flat-timing``), worst setup at
SS and hold at FF in the functional mode, against the release's own top:

======  ==============================  ==============================
top     setup, SS (ps)                  hold, FF (ps)
======  ==============================  ==============================
1.1.1   +29.9 (1.1: +29.9)              +10.7 (+10.7)
1.2.1   +51.8 (1.2: +52.1)              +11.6 (+11.6)
1.3.1   +50.6 (1.3: +53.2)              +11.6 (+11.6)
1.4.1   +52.1 (1.4: +51.5)              +11.6 (+11.6)
======  ==============================  ==============================

The 1.3.1 top's flat setup is 2.6 ps lower than 1.3's. Its worst path
was not traced.

The chains, traced on each finished top, keep the 1.1 lengths, and random
bits shift through all sixteen (``SHIFT PASS`` on all four). The final
layout check passes on all four.

.. figure:: timeout_change_1_1_1.png
   :width: 700

   The change's window on the 1.1 top: the cut branch dashed, the added
   wires in red, the two added cells and the AND3 marked (``make
   egid_floor_timeout-picture``).

.. figure:: timeout_change_1_2_1.png
   :width: 700

   The same on the grade top (``make egid_x28_timeout-picture``).

.. figure:: timeout_change_1_3_1.png
   :width: 700

   The same on the 1.3 top, with spare group 5 (``make
   egid_x28_spares_timeout-picture``). The 1.4 top's window,
   ``timeout_change_1_4_1.png``, shows the same wires.

Function
--------

The 1.1 family (1.1.1, and 1.2.1 and 1.3.1, which share its RTL) takes
release 1.6's RTL patch and a model patch of its own
(``eco/timeout/floor/model.patch``), since two hunks of 1.6's model patch
do not apply to the 1.1 model. The 1.4 family takes 1.6's patches as they
are. Each family's patched generator writes the case ``loadwait``; the 1.4
family's equals the committed ``tests/cases/top_loadwait.txt``, and the
1.1 family's equals it but for its title line.

=========================================  =========================================
check                                      result
=========================================  =========================================
case ``loadwait`` on the 1.1, 1.2 and 1.4  fails, 24 candidates mismatched on each
RTL (``LEVEL-loadwait-before``)            (bx 13 with ``lost_clu`` 3 where bx 21
                                           with ``lost_clu`` 4 is expected)
case ``loadwait`` on the mended RTL        ``BENCH PASS``, 18,089 checks on each
(``LEVEL-loadwait``)
timeout edges, 1.1.1 against 1.1 and       16 of 16 as expected on each family
1.4.1 against 1.4
four-state reset check, both families      ``BENCH PASS`` on runs notloaded and
                                           reset
=========================================  =========================================

Not checked here
----------------

The stages' timing is the layout tool's. Sign-off's timing, equivalence
with each family's RTL, the frozen check against each release's top and
the full rule deck are in ``signoff_record_1_x_1``. The 1.3.1 targets of
the function checks are the 1.2.1 runs, since both levels share the design
file and netlist. The hand-off compares the 1.3.1 and 1.4.1 GDS with their
releases' layer by layer; the 1.1.1 and 1.2.1 GDS, which add cells, are
held on V4 and up by sign-off's frozen check alone.
