handoff_1_3
===========

This run builds the hand-off views of release 1.3 in the clone of the
release run (``release_1_3``, commit 521eae2), right after its ``make
signoff`` had passed: ``make -j 8 handoff HANDOFF_THREADS=2``, the whole
target, for release 1.1's levels, both levels of the grade and both spares
levels. It started at 02:10 UTC on 22 December 2026, took 29 minutes
and ended with make's exit status 0::

    == hand-off in build/handoff: 104 views, 104 read-back checks passed

Spares tile
-----------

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

Spares top
----------

=====================================  ========================================
check                                  result
=====================================  ========================================
abstract against the layout            matches
abstract pins against 1.1's top        PASS, 748 pins, 2,005 shapes on M1,
                                       M2, M4, M6, M7, M8 and M9
timing model read back, SS / TT / FF   PASS at each corner
plain constraints, func and shift at   PASS, 2,248 constraints alike in each
SS, TT and FF
scan chains against 1.1's top          PASS, sixteen chains of 2,474 and 2,475
                                       flops, chains 0, 1, 2, 4, 6, 7 and 8
                                       inverting, as in 1.1
=====================================  ========================================

Each spares level also goes out with its spare inventory
(``egid_tile_x28_spares_spares.txt`` and ``egid_x28_spares_spares.txt``),
a copy of the ECO's own: every spare's instance, cell, place, orientation
and group, and each spare flip-flop's clock leaf and its arrival against
the mean of its group's registers at SS and FF. Their checksums stand in
``SHA256SUMS_spares`` with the spares levels' views, a copy of which is
``handoff_1_3_SHA256SUMS_spares.txt``.
