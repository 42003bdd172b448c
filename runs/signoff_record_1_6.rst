signoff_record_1_6
==================

This run makes the sign-off record of release 1.6, the level
``egid_x28_gated``. It is ``signoff run signoff/egid_x28_gated.toml --out
build/signoff/egid_x28_gated -j 4 --record`` on the layout of
``timeout_eco_1_6`` in the working build (09:19 UTC on 23 December 2026, 33
minutes, drc 2,318 s of it, with three other tops' sign-off runs on the
machine for its first minutes). It read the spares tile's whole run, which
had passed at the release bars on the same GDS (``SIGNOFF PASS
egid_tile_x28_spares``). The run wrote the level's main figures to
``runs/signoff.csv``. Every check's line is in ``signoff_record_1_6.txt``::

    SIGNOFF PASS egid_x28_gated: 30 passed; not applicable: antenna, rebuilt, faults, record

======================================  ==============  ==============
figure                                  1.5 top         1.6 top
======================================  ==============  ==============
setup slack, SS                         +58.6 ps        +58.6 ps
hold slack, FF                          +12.7 ps        +12.7 ps
output hold slack, FF                   +52.2 ps        +52.2 ps
cells added, moved, removed, resized    (start)         0, 0, 0, 0
nets rerouted                           (start)         6
cell area                               2,525.3 um2     2,525.3 um2
wire length                             286,251 um      286,291 um
power (workload, TT)                    170.89 mW       170.89 mW
static IR drop                          1.85%           1.85%
synthesized cells                       8,341           8,338
======================================  ==============  ==============

The frozen check compared the final DEF with the routed 1.5 DEF and found
ports, pin shapes, pin order, outline, base layers, placement, clock tree
and every layer from V4 up unchanged, with no exception. The goals held: no
cell added, moved, removed or resized, and 6 nets rerouted against a bound
of 12, exactly the change's own. Equivalence compared the changed netlist
with the 1.6 RTL synthesized with the grade's settings
(``build/egid_x28_gated/synth.v``, 8,338 cells) and passed; the register
check against the 1.6 RTL passed. The worst paths are those of 1.5:
``pass_in[25]`` at SS and a scan hop in the candidate register at FF. The
bench's twelve runs, case ``loadwait`` among them, passed on the RTL and on
both netlists. Coverage kept 100% of lines and branches by the locked bench
alone, and mutants 30 of 30 and 20 of 20 with the checker's bench (96.7%
and 100% by the locked bench alone). The event latency and interval of the
workload run stayed at 373 and 384 cycles.

drc read 160 of the top's 798 windows. Three of them (windows 3, 4 and 5 of
the run's drc folder, from x = 93.4 to 119.6 um and y = 95.8 to 106.7 um)
hold every shape that the change drew, counted with
``scripts/drc_windows.py --area 93 96 114 105``, and the finish stage's rule
check by the detailed router found no marker on the whole layout.
