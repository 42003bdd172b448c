handoff_1_2
===========

This run builds the hand-off views of release 1.2 in the clone of the
release run (``release_1_2``, commit 2d94f84), right after its ``make
signoff`` had passed: ``make -j 6 handoff HANDOFF_THREADS=2``, the whole
target, for release 1.1's levels and for both levels of the grade. It
started at 19:47 UTC on 21 December 2026, took 23 minutes and ended with
make's exit status 0::

    == hand-off in build/handoff: 68 views, 68 read-back checks passed

An earlier hand-off of the grade, on its first layout, failed the top's pin
comparison (``handoff_1_2_first``).

Grade tile
----------

=====================================  ========================================
check                                  result
=====================================  ========================================
abstract against the layout            matches
abstract pins against 1.1's tile       PASS, 192 pins, 218 shapes on M5 and M6
timing model read back, SS / TT / FF   PASS at each corner
plain constraints, func and shift at   PASS, 571 constraints alike in each
SS, TT and FF
scan chains against 1.1's tile         PASS, 2,262 and 2,263 flops, chain 1
                                       inverting, as in 1.1
=====================================  ========================================

Grade top
---------

=====================================  ========================================
check                                  result
=====================================  ========================================
abstract against the layout            matches: 748 of 748 pins, outline
                                       376.866 x 202.500 um
abstract pins against 1.1's top        PASS, 748 pins, 2,005 shapes on M1,
                                       M2, M4, M6, M7, M8 and M9
timing model read back, SS / TT / FF   PASS at each corner
plain constraints, func and shift at   PASS, 2,248 constraints alike in each
SS, TT and FF
scan chains against 1.1's top          PASS, sixteen chains of 2,474 and 2,475
                                       flops, chains 0, 1, 2, 4, 6, 7 and 8
                                       inverting, as in 1.1
=====================================  ========================================

The top's pin comparison reads::

    released pins        748 (1 GROUND, 1 POWER, 746 SIGNAL)
    abstract pins        748
    released shapes      2005 on M1, M2, M4, M6, M7, M8, M9
    result: PASS

Where the first layout's abstract had 248 M7 supply shapes on the north
and south edges that 1.1's has not, and 148 M8 shapes on the west and east
edges 1.6 um wide where 1.1's are 1.2 um, the grid now meets the edges with
1.1's shapes only (``egid_x28_clock_edges``).

The views of both grade levels, 34 files, are listed with their checksums
in ``handoff_1_2_SHA256SUMS_x28.txt``, a copy of the run's
``SHA256SUMS_x28``. Release 1.1's 34 views were built again in the same
run, from layouts equal to 1.1's, and passed their read-back checks too.

As for 1.x, a level's timing model is written with the layout tool's
extraction, one corner in each session, and its read-back with sign-off's
parasitics is reported, not judged.
