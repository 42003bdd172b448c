floor_eco
=========

This run makes release 1.1, the candidate score floor, as an ECO on the
routed 1.0 top (``make egid_floor-gds``). It starts from the 1.0 top rebuilt
from the 1.0 sources, whose routed DEF equals that of the 1.0 release byte
for byte (``make release-1.0-check``), and changes it one stage at a time,
each stage a script of ``flow/egid_floor`` that saves its own database. The
tile is the 1.0 tile. The figures below are from the layouts of this run,
which ``signoff_record_1_1`` then judged.

Stages
------

=========  ==================================================================
stage      what it did
=========  ==================================================================
netlist    synthesized the floor unit alone from the patched RTL (86 cells:
           13 flops, 20 AND gates on the pair fields of the candidate
           register's D pins, 53 for the decode of address 99 and the
           signed compare), added its cells to the routed 1.0 top under the
           register names of the patched top's synthesis, and joined its
           inputs to the QN nets of column 3's load bus copy, the running
           best score and the close of a cluster
place      removed the 1,259 fillers lying wholly inside the window
           296 to 332 um by 112 to 124 um, and legalized the new cells there
           with every 1.0 cell locked
clock      hung the 13 flops on 4 leaves of the top's register tree, chosen
           among the 73 leaves (of 140, tile branches never counted) whose
           registers arrive within 5 ps of the candidate register's 364.4 ps
           at SS, each the nearest with room
scan       put one new flop at the end of each of the 13 shortest chains,
           between the tile and the ``scan_out`` port's buffer, each driving
           it through a BUFx2 of its own
repair     repaired slew and hold with every 1.0 cell and every net without
           an ECO pin kept: 2 buffers, 4 hold buffers
route      routed the 199 nets that reach an ECO cell in one incremental
           global route, then in detail, going on from their wires
eco        found nothing to repair after routing
finish     filled the window again with 1,223 fillers under their own
           prefix, checked wiring, rule markers and antennas, wrote the
           database, DEF, netlist and parasitics
=========  ==================================================================

The incremental global route added no overflow (no GRT-1288). It warned
that the global routes rebuilt from the 1.0 wires overflow their gcell
edges by 39 tracks, as any routed database read back does; only the ECO's
nets were routed again. The detailed router ended with 0 violations.

.. image:: egid_floor_window.png
   :width: 700
   :alt: the ECO window, added cells in red, kept cells grey, fillers light

The window with the 105 added cells in red (``make egid_floor-picture``).
The memories of column 3 stand below it and tile 3 above.

Before and after
----------------

Sign-off figures of the 1.0 top (``signoff_record``) and of the ECO top
(``signoff_record_1_1``), both with sign-off's own extraction:

=================================  ==============  ==============
figure                             1.0 top         ECO top
=================================  ==============  ==============
setup slack, func, SS              +110.6 ps       +110.3 ps
setup slack, func, FF              +243.1 ps       +242.7 ps
hold slack, func, FF               +11.6 ps        +10.8 ps
hold slack, func, SS               +32.3 ps        +31.5 ps
cells added / moved / resized      (start)         105 / 0 / 0
nets rerouted                      (start)         237
=================================  ==============  ==============

The flow's own extraction, which the stage reports use, read the same way:
setup +22.4 ps and hold +4.7 ps at FF before, +23.7 ps and +4.7 ps after.

The candidate path, the new path through the floor: from a floor register
through the compare and the gating to a pair field of the candidate
register, at SS in the finish stage's report::

    floor_q[1]/QN           SDFHx1     152.5   545.4
    eco_floor_081_/Y        INVx1       58.9   604.3
    ... six gates of the compare ...
    eco_floor_094_/Y        AO221x2     78.5   915.1   (fanout 20)
    eco_floor_113_/Y        AND2x2      56.1   971.2
    cand_data_q[45]/D                    8.2   979.4
    slack (MET)                                321.3

The same endpoints had +474.7 ps of setup slack in 1.0, and their hold
slack at FF went from +23.3 to +29.5 ps.

The new flops' clock arrives within 0.9 ps of the candidate register's at
SS and FF (``reports/floor_clock.rpt``, ``make egid_floor-clock-latency``).
The taps still spread over 14.0 ps at SS and 11.0 at FF.

Scan chains
-----------

=========================  ===========================  =====================
                           1.0                          ECO
=========================  ===========================  =====================
chain lengths              10 of 2,474, 6 of 2,473      9 of 2,475, 7 of 2,474
chains that took a flop    (none)                       0 to 2, 4, 6 to 8,
                                                        10 to 15
=========================  ===========================  =====================

The lengths come from a trace of the finished database
(``scripts/scan_lengths.tcl``), which found no inverter between flops, so
each chain's inversion follows from its length. ``make
egid_floor-scan-shift`` shifted 300 random bits through each of the sixteen
chains of the ECO netlist and the tiles' netlists: ``SHIFT PASS``.

What failed on the way
----------------------

- The first scan stage put each new flop between two flops of a chain's top
  segment, at the cheapest place. The chains that the length rule picked lie
  up to 200 um from the window, so a floor register's QN net ran 400 um out
  and back: 36.8 fF, a 473 ps edge, and -233.7 ps of setup at SS after
  routing. The flops now go at the chain's end, before the ``scan_out``
  buffer, 42 to 81 um from the window, behind a buffer of their own.
- The first repair before routing buffered 7 nets of the 1.0 design that
  only its estimates found slow, and moved 889 1.0 cells by up to 0.4 um.
  Sign-off's frozen placement rule failed on them. Repair now keeps every
  net that reaches no ECO cell as well as every 1.0 cell.
- The detailed router left a ring of wire on a scan enable net that gained
  a pin, which the final wiring check found. The route stage now opens the
  kept nets it routes until their wiring is mended.
- The removed fillers were first listed under the frozen table's
  ``except``. Sign-off leaves fillers out of its placement rule, and the
  list failed as names that match no change, so it stands in
  ``signoff/egid_floor_removed_fillers.txt``, held to the ECO's own record
  by ``make egid_floor-fillers-check``.

Not checked here
----------------

The floor register's hold through a reset and its undefined power-up value
cannot be seen at the ports: a floor register with a reset passes every
bench run. They rest on the RTL and on sign-off's equivalence of the ECO
netlist with the patched RTL.
