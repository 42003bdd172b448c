signoff_record_1_5
==================

This run makes the sign-off record of release 1.5's top,
``egid_x28_gated``. It is ``signoff run signoff/egid_x28_gated.toml --out
build/signoff/egid_x28_gated -j 4 --record`` on the layout of
``gated_eco_1_5`` in the working build (20:31 UTC on 22 December 2026, 32
minutes, drc 1,677 s of it). It read a whole run of the spares tile made
just before on the same GDS (``SIGNOFF PASS egid_tile_x28_spares``). The run
wrote the level's main figures to ``runs/signoff.csv``. Every check's line
is in ``signoff_record_1_5.txt``::

    SIGNOFF PASS egid_x28_gated: 30 passed; not applicable: antenna, rebuilt, faults, record

A first run without ``--record`` was stopped after its first checks, to
start this one; it had passed ``frozen``, ``equiv`` and the checks before
them.

======================================  ==============  ==============
figure                                  1.4 top         1.5 top
======================================  ==============  ==============
setup slack, SS                         +56.0 ps        +58.6 ps
hold slack, FF                          +14.1 ps        +12.7 ps
output hold slack, FF                   +51.4 ps        +52.2 ps
cells added, moved, removed, resized    (start)         19, 0, 10, 8
nets rerouted                           (start)         77
cell area                               2,519.2 um2     2,525.3 um2
wire length                             286,043 um      286,251 um
power (workload, TT)                    220.35 mW       170.89 mW
static IR drop                          2.23%           1.85%
synthesized cells                       8,272           8,341
======================================  ==============  ==============

The frozen check compared the final DEF with the routed 1.4 DEF and found
ports, pin shapes, pin order, outline, placement and clock tree unchanged
but for the exception: the ten removed leaf drivers and eight resized stage
drivers of ``signoff/egid_x28_gated_changed_drivers.txt``, the gates
(``u_*.u_*icg.u_cell``) and the memories (``u_*.u_macro``), whose clock
pins moved to the gates. The check read 10 placement changes and 47 clock
tree changes within that exception. Equivalence compared the gated netlist
with the 1.5 RTL synthesized with the grade's settings
(``build/egid_x28_gated/synth.v``, 8,341 cells with the 19 gates) and
passed, the gates proved as enables; the register check against the 1.5
RTL passed. The goals held: 19 cells added (at most 19, no repair cell was
needed), none moved, 10 removed and 8 resized (the list's drivers), and 77
nets rerouted against a bound of 96: the change's own 48 and 29 that the
detailed router touched beside them. The bench's twelve runs passed on the
RTL and on both netlists, coverage and mutants passed (30 of 30 and 20 of
20 with the checker's bench, 96.7% and 100% by the locked bench alone, run
``gated_function_1_5``), and the event latency and interval stayed at 373
and 384 cycles. Power is in run ``power_1_5``.

What drc read
-------------

drc read 160 of the top's 798 windows. They cover 14 of the 19 gates
whole, and parts of ``u_cluster_buf.u_write_icg.u_cell`` and
``u_tree_mem.u_icg.u_cell``; ``u_cluster_buf.u_read_icg.u_cell`` and both
gates of ``u_track_bank_2`` lie in no window read. A second draw of drc
alone on the same GDS (``signoff run signoff/egid_x28_gated.toml --only drc
--seed 2``, 1,251 s) passed and covers both gates of ``u_cluster_buf`` and
both of ``u_track_bank_2`` whole, so that 18 of the 19 gates were read
whole by one draw or the other. ``u_tree_mem.u_icg.u_cell`` lies in part
in a window of each draw and whole in none. The finish stage's rule check
by the detailed router found no marker on the whole layout. Window cover
was counted with the window boxes of ``scripts/drc_windows.py``::

    drc          3 of 3 items passed, 1251 s     (seed 2)
        note: the deck ran on 160 of the die's 798 windows; --seed draws others
