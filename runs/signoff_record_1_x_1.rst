signoff_record_1_x_1
====================

This run makes the sign-off records of releases 1.1.1 to 1.4.1, the levels
``egid_floor_timeout``, ``egid_x28_timeout``, ``egid_x28_spares_timeout``
and ``egid_x28_scores_timeout``. Each is ``make LEVEL-signoff
SIGNOFF_OPTIONS=--record`` on the layouts of ``timeout_mends`` in the
working build on 23 December 2026, four top runs side by side, about 62
minutes each (drc about 1,000 s of it). Each read its tile's whole run,
which had passed at the release bars on the same GDS. The first runs of
1.3.1 and 1.4.1 failed the levels check alone: the spares tile's GDS had
been written again after the tile's run (same DEF, a new file date), so
sign-off also left the tiles' power out of the top's (109.99 mW). The
spares tile was signed off again (``SIGNOFF PASS egid_tile_x28_spares``)
and both tops were run again. Every check's line is in
``signoff_record_1_x_1.txt``, written by ``scripts/report_lines.py`` from
the runs' reports::

    SIGNOFF PASS egid_floor_timeout: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS egid_x28_timeout: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS egid_x28_spares_timeout: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS egid_x28_scores_timeout: 30 passed; not applicable: antenna, rebuilt, faults, record

Each run wrote its level's main figures to ``runs/signoff.csv``. Against
the sign-off runs of the releases that they mend, in the working build:

==================================  ============  ============  ============  ============
figure, release / change            1.1 / 1.1.1   1.2 / 1.2.1   1.3 / 1.3.1   1.4 / 1.4.1
==================================  ============  ============  ============  ============
setup slack, SS (ps)                +110.3 /      +59.0 /       +56.0 /       +56.0 /
                                    +110.3        +56.0         +56.0         +56.0
hold slack, FF (ps)                 +10.8 /       +14.4 /       +14.1 /       +14.1 /
                                    +10.8         +14.4         +14.1         +14.1
cells added, removed, moved,        2, 0, 0, 0    2, 0, 0, 0    0, 0, 0, 0    0, 0, 0, 0
resized
nets rerouted (goal)                4 (8)         4 (8)         6 (12)        6 (12)
synthesized cells                   8,262 /       8,266 /       8,266 /       8,272 /
                                    8,265         8,275         8,275         8,282
cell area (um2)                     2,565.4 /     2,473.5 /     2,519.2 /     2,519.2 /
                                    2,565.5       2,473.6       2,519.2       2,519.2
wire length (um)                    294,461 /     285,596 /     286,008 /     286,043 /
                                    294,484       285,636       286,047       286,082
power, workload at TT (mW)          207.56 /      219.92 /      220.35 /      220.35 /
                                    207.56        219.92        220.35        220.35
static IR drop                      2.29% /       2.23% /       2.23% /       2.23% /
                                    2.29%         2.23%         2.23%         2.23%
mutants, all / control, both        96.7% / 100%  96.7% / 100%  96.7% / 100%  96.7% / 100%
==================================  ============  ============  ============  ============

The frozen check compared each final DEF with the routed DEF of the top it
starts from and found ports, pin shapes, pin order, outline, placement,
clock tree and every layer from V4 up unchanged, and on 1.3.1 and 1.4.1 the
base layers too, with no exception. The goals held, the nets rerouted being
exactly each change's own. Equivalence compared each changed netlist with
its family's mended RTL synthesized with the level's settings and passed,
and so did the register check. Each bench's twelve runs, case ``loadwait``
among them, passed on the RTL and on both netlists, and the stall run
passed in each extra bench. Coverage kept 100% of lines and branches. The
one surviving mutant of each level is that of 1.1 to 1.4 (the bank 5 write
enable's valid term). The event latency and interval of the workload run
stayed at 373 and 384 cycles.

The 1.2.1 top's setup slack at SS is 3.0 ps lower than 1.2's (+56.0
against +59.0 ps). Its worst path was not traced. The layout stage read
the two tops 0.1 ps apart, and the flat timing 0.3 ps apart.

Each drc run read 160 of the top's 798 windows. Windows 3, 4 and 5 or 6 of
each run's drc folder, from x = 93.4 to 119.6 um and y = 95.8 to 106.7 um,
hold every shape that the change drew (``scripts/drc_windows.py`` with the
change's area). The finish stage's rule check by the detailed router found
no marker on the whole layout of any of the four.

The clock checks after sign-off (``make LEVEL-clock-latency``), from the
runs' parasitics:

=================================  ==============  ==============  ==============
figure                             1.2.1           1.3.1           1.4.1
=================================  ==============  ==============  ==============
port registers' clock against      -1.2 / -0.2 /   -1.0 / -0.1 /   -1.0 / -0.1 /
1.1, SS / TT / FF (ps)             +0.5            +0.6            +0.6
registers' mean against 1.1,       +1.0 / -0.1 /   +1.3 / +0.0 /   +1.3 / +0.0 /
SS / TT / FF (ps)                  -0.7            -0.6            -0.6
output hold slack, FF              +51.5 ps        +51.4 ps        +51.4 ps
taps spread, SS / TT / FF (ps)     10.8 / 13.9 /   11.0 / 14.0 /   11.0 / 14.0 /
                                   16.2            16.2            16.2
=================================  ==============  ==============  ==============

On 1.1.1 the clock check holds the tiles' registers within 30 ps of the
top's and the taps within 20 ps; its taps spread over 11.0 ps at SS and
14.0 ps at FF.
