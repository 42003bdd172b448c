signoff_record_1_2
==================

This run renews the sign-off record of the grade top for release 1.2. It is
``signoff run signoff/egid_x28.toml --out build/signoff/egid_x28 -j 4
--record`` on the routed grade top of ``egid_x28_clock_edges`` (commit
``5960a37``) in the working build, after a whole run of the unchanged grade
tile there (``SIGNOFF PASS egid_tile_x28``, 29 checks, not recorded again:
its record stands from ``tile_x28_signoff``). It started at 17:01 UTC on 21
December 2026 and took 59 minutes, drc 3,553 s of it. It wrote the 15 main
figures of ``egid_x28`` to ``runs/signoff.csv``, in place of those of the
first layout. Every check's line is in ``signoff_record_1_2.txt``::

    SIGNOFF PASS egid_x28: 30 passed; not applicable: antenna, rebuilt, faults, record

The first layout's record run (11:04 UTC, 51 minutes, on the layout of
``egid_x28_route``) passed too; its figures stand in the middle column.
Two runs before it did not count: in the first, the grade tile's TT timing
view had not been written yet, and every timing check stopped; the second
ran while a second make in the same build folder wrote the patched 1.1
sources again, and its RTL, bench and mutant checks read half-written
files.

=====================================  =================  =================  =================
figure                                 1.1 top            grade top, first   grade top
                                       (960 ps)           layout             (this run)
=====================================  =================  =================  =================
setup slack, SS                        +110.3 ps          +62.1 ps           +59.0 ps
hold slack, FF                         +10.8 ps           +14.4 ps           +14.4 ps
output hold slack, FF                  +47.5 ps           +58.7 ps           +52.3 ps
port registers' mean clock arrival,    363.6 / 275.1 /    366.2 / 276.6 /    364.6 / 275.0 /
SS / TT / FF                           224.7 ps           225.4 ps           223.9 ps
port register skew, SS                                    14.5 ps            9.1 ps
synthesized cells                      8,262              8,266              8,266
cell area                              2,565.4 um2        2,652.9 um2        2,473.5 um2
wire length                            294,461 um         289,555 um         285,596 um
power (workload, TT)                   207.56 mW          219.92 mW          219.92 mW
static IR drop, VDD / VSS                                 2.22 / 2.23 %      2.21 / 2.23 %
drc violations                         0                  0                  0
=====================================  =================  =================  =================

The worst setup path of the grade top runs from ``pass_in[25]``, with its
480 ps budget, to the first pass-through stage. The frozen check compared
the final DEF with the routed 1.1 top (``build/egid_floor/final.def``) and
found its ports, pin shapes, pin order and outline unchanged. The levels
check read the grade tile's run, which passed. The mutants of the patched
RTL left the one survivor of 1.0 and 1.1 (``function_signoff``).

The clock arrival and the output hold slack above are sign-off's own
figures (``clocks`` and ``slack``), each with the 1.1 figures of the
integration notes beside it: the arrival moved by +1.0, -0.1 and -0.8 ps,
within the 5 ps that the drop-in allows, and the output hold slack grew by
4.8 ps. ``make egid_x28-clock-latency`` checks them again from this run's
parasitics against the 1.1 top's.

drc read 160 of the die's 798 windows, as for 1.1, so the rest of the
die's windows stand unread by this run.
