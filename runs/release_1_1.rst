release_1_1
===========

This is the release run of egid 1.1. It is ``make signoff`` on a fresh clone
of the repository at commit 2c37b5e, with an empty build folder, beside the
lock as a user's checkout stands. Make built the tile and the 1.0 top from
the RTL to the GDS, held both routed DEFs to the 1.0 release, built the ECO
top from the routed 1.0 top, ran the project's own checks on it and then
``signoff run`` on the tile and on ``egid_floor`` with ``--release``, which
allows nothing open and compares the main figures with ``runs/signoff.csv``.
It started at 06:58 UTC on 21 December 2026 and took 94 minutes on
the 15 cores of the build machine, the tile's sign-off beside the ECO's
build and checks, and a CI run beside it for its first 20 minutes.

Verdicts
--------

Every check's line, with its notes, is kept in ``release_1_1_signoff.txt``.

::

    SIGNOFF PASS egid_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  record       15 of 15 items passed
    SIGNOFF PASS egid_floor: 31 passed; not applicable: antenna, rebuilt, faults
    PASS  record       17 of 17 items passed

The ``record`` check found every main figure of both levels within 2% of
the record.

Project checks
--------------

==========================================  =====================================
check                                       result
==========================================  =====================================
routed 1.0 DEFs against the 1.0 release     ``egid/final.def: OK``,
                                            ``egid_tile/final.def: OK``
tile final layout check                     passed
tile scan shift, final netlist              ``SHIFT PASS``
ECO top final layout check                  utilization 28.5 % of the spine,
                                            512 pass-through flops in their
                                            bands, chains 2,474 and 2,475
                                            through the tiles, no SLVT
flat timing, SS / FF                        setup +29.9 / +238.5 ps, hold
                                            +31.4 / +10.7 ps
clock latency over both levels              taps 14.0 ps apart at SS, 11.0 at
                                            FF; new flops within 0.9 ps of the
                                            candidate register
ECO scan shift, sixteen chains, lengths     ``SHIFT PASS``
traced from the ECO database
pin check                                   746 pins at their listed layer and
                                            place
four-state reset check, patched RTL         ``BENCH PASS`` (notloaded, reset)
removed fillers against the committed list  1,259 listed
==========================================  =====================================

The routed DEFs of the tile, the 1.0 top and the ECO top equal those of the
working build byte for byte, the ECO top's being that of ``floor_eco``, so
the hand-off views of ``handoff_1_1`` hold for these layouts.

Attempts before this one
------------------------

Two earlier runs of ``make signoff`` on fresh clones did not reach a verdict
on the ECO top, and each fault was mended in the make files alone:

- At f2de6c1 (in a folder with no copy of the lock beside it, so the tile's
  lock check read N/A) the run stopped at the ECO's pin check. Its rule
  named the pin order files in its prerequisites before the make include
  that sets them was read, so a fresh build never wrote them. The working
  build had them from 1.0. The ECO's include now comes last (8ce2e2d).
- At 8ce2e2d the tile's sign-off passed (28 checks) and the ECO's layout
  and checks passed, but the ECO's sign-off found no patched top
  synthesis: the ECO's layout needs only the floor unit's, and the working
  build had the other from a hand-run target. The sign-off target now
  depends on it (2c37b5e).

Both runs built the same three routed DEFs as this one.
