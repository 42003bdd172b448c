handoff_1_5
===========

This run builds the hand-off views of release 1.5 in the clone of the
release run (``release_1_5``), right after its ``make signoff`` had passed:
``make -j 8 handoff``, the whole target, for release 1.1's levels, both
levels of the grade, both spares levels, the 1.4 top and the 1.5 top, at
the release commit 3a898a9. It started at 22:26 UTC on 22 December 2026,
took 22 minutes and ended with make's exit status 0::

    == hand-off in build/handoff: 141 views, 142 read-back checks passed

1.5 top
-------

=====================================  ========================================
check                                  result
=====================================  ========================================
abstract against the layout            matches
abstract pins against 1.1's top        PASS, 748 pins, 2,005 shapes on M1,
                                       M2, M4, M6, M7, M8 and M9
abstract pins against 1.4's top        PASS, the same
timing model read back, SS / TT / FF   PASS at each corner
plain constraints, func and shift at   PASS at each corner
SS, TT and FF
scan chains against 1.1's top          PASS, sixteen chains with 1.1's
                                       lengths and inversion
=====================================  ========================================

The 1.5 top goes out with its spare inventory (``egid_x28_gated_spares.txt``),
which is 1.4's: the ECO used no spare, and 2 of 360 stand used by 1.4. Its
18 views have their checksums in ``SHA256SUMS_gated``, a copy of which is
``handoff_1_5_SHA256SUMS_gated.txt``. Every mask changes from 1.4, since
cells are added, so no layer-by-layer comparison of the GDS with 1.4's is
made for 1.5. The other levels' views and checks passed as in
``handoff_1_4``.
