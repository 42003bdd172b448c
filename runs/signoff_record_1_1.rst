signoff_record_1_1
==================

This run renews the sign-off record for release 1.1. It is ``signoff run
signoff/egid_floor.toml --record`` on the layouts of ``floor_eco`` in the
working build, at commit 1642174, after a whole run of the tile on its
rebuilt GDS (``SIGNOFF PASS egid_tile``, 28 checks, every figure within 2 %
of the record). It started at 04:19 UTC and took 64 minutes, drc 3,851 s of
it, beside a CI run. It wrote the 15 main figures of ``egid_floor`` to
``runs/signoff.csv``. Every check's line is in ``signoff_record_1_1.txt``::

    SIGNOFF PASS egid_floor: 30 passed; not applicable: antenna, rebuilt, faults, record

================================  =================  =================
figure                            1.0 top            1.1 top
================================  =================  =================
setup slack, SS / FF              +110.6 / +243.1    +110.3 / +242.7
hold slack, FF / SS               +11.6 / +32.3      +10.8 / +31.5
synthesized cells                 8,240              8,262
cell area                         2,552.1 um2        2,565.4 um2
wire length                       290,628 um         294,461 um
power (workload, TT)              207.53 mW          207.56 mW
static IR drop                    2.29 %             2.29 %
cells added / moved / resized     (start)            105 / 0 / 0
cells removed                     (start)            0 (fillers not
                                                     counted)
nets rerouted                     (start)            237
drc violations                    0                  0
================================  =================  =================

The frozen check compared the final DEF with the routed 1.0 top
(``build/egid/final.def``) and found ports, pin shapes, pin order, outline
and the place of every 1.0 cell unchanged. The equivalence check proved the
ECO netlist equal to the patched top's synthesis register by register, and
the RTL check matched it with the patched RTL. The mutants of the patched
RTL left the one 1.0 survivor (``floor_function``).

drc read 160 of the die's 798 windows, eight of which overlap the ECO
window (``scripts/drc_windows.py --area 296 112 332 124``). Together they
cover it but for a strip 4 um wide at its east end, x 327.9 to 332 um, at
y 116.3 to 124 um, which no window of this draw reached.
