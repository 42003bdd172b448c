signoff_record_1_2
==================

This run renews the sign-off record for release 1.2. It is ``signoff run
signoff/egid_x28.toml -j 6 --record`` on the routed grade top of
``egid_x28_route`` in the working build, after the grade tile's whole run
with ``--record`` (``tile_x28_signoff``, ``SIGNOFF PASS egid_tile_x28``, 28
checks). It started at 11:04 UTC on 21 December 2026 and took 51 minutes,
drc 3,060 s of it, beside the 960 ps levels' sign-off runs. It wrote the 15
main figures of ``egid_x28`` to ``runs/signoff.csv``. Every check's line is
in ``signoff_record_1_2.txt``::

    SIGNOFF PASS egid_x28: 30 passed; not applicable: antenna, rebuilt, faults, record

Two earlier runs on the same layout did not count. In the first, the grade
tile's TT timing view had not been written yet, and every timing check
stopped. The second ran while a second make in the same build folder wrote
the patched 1.1 sources again, and its RTL, bench and mutant checks read
half-written files. The sources were written once more, equal to those
that the layout was built from, before this run.

=====================================  =================  =================
figure                                 1.1 top            grade top
                                       (960 ps)           (891 ps)
=====================================  =================  =================
setup slack, SS                        +110.3 ps          +62.1 ps
hold slack, FF                         +10.8 ps           +14.4 ps
output hold slack, FF                  +47.5 ps           +58.7 ps
port registers' mean clock arrival,    363.6 / 275.1 /    366.2 / 276.6 /
SS / TT / FF                           224.7 ps           225.4 ps
port register skew, SS                                    14.5 ps
synthesized cells                      8,262              8,266
cell area                              2,565.4 um2        2,652.9 um2
wire length                            294,461 um         289,555 um
power (workload, TT)                   207.56 mW          219.92 mW
static IR drop, VDD / VSS                                 2.22 / 2.23 %
drc violations                         0                  0
=====================================  =================  =================

The worst setup path of the grade top runs from ``pass_in[81]``, with its
480 ps budget, to the first pass-through stage. The frozen
check compared the final DEF with the routed 1.1 top
(``build/egid_floor/final.def``) and found its ports, pin shapes, pin order
and outline unchanged. The levels check read the grade tile's run, which
passed. The mutants of the patched RTL left the one survivor of 1.0 and
1.1 (``function_signoff``).

The clock arrival and the output hold slack above are sign-off's own
figures (``clocks`` and ``slack``), each with the 1.1 figures of the
integration notes beside it: the arrival moved by +2.6, +1.5 and +0.7 ps,
within the 5 ps that the drop-in allows, and the output hold slack grew by
11.2 ps. ``make egid_x28-clock-latency`` checks them again from this run's
parasitics against the 1.1 top's.

drc read 160 of the die's 798 windows, as for 1.1, so the rest of the
die's windows stand unread by this run.
