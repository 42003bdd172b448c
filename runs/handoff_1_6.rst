handoff_1_6
===========

This run builds the hand-off views of release 1.6 in the working build, on
the layouts that ``signoff_record_1_6`` signed off and the earlier levels'
runs made the same day: ``make -j 4 handoff``, the whole target, for
release 1.1's levels, both levels of the grade, both spares levels, the 1.4
top and the level ``egid_x28_gated``, whose views now come from the 1.6
layout (``build/egid_x28_gated/timeout``), at commit 67e6394, the commit of
the release run ``release_1_6``. It started at 10:12 UTC on 23 December
2026, took 61 minutes beside the release run and a CI run, and ended with
make's exit status 0::

    == hand-off in build/handoff: 142 views, 142 read-back checks passed

The release run rebuilt the 1.6 DEF byte for byte (``release_1_6``), but no
hand-off was run again in its clone, since it would have ended after the
session's landing time. The GDS files of a hand-off are written by KLayout
and are not byte-stable, so ``SHA256SUMS_gated`` holds for this build's
files only.

1.6 top
-------

=====================================  ========================================
check                                  result
=====================================  ========================================
sign-off run of the level              PASS on ``build/egid_x28_gated/timeout``,
                                       its 50 inputs unchanged
abstract against the layout            matches
abstract pins against 1.1's top        PASS, 748 pins, 2,005 shapes on M1,
                                       M2, M4, M6, M7, M8 and M9
abstract pins against 1.4's top        PASS, the same
GDS against the routed 1.5 top, layer  PASS, M1, V1, M2, V2, M3, V3 and M4
by layer                               differ, every cell and block equal
timing model read back, SS / TT / FF   PASS at each corner
plain constraints, func and shift at   PASS at each corner, 2,248
SS, TT and FF                          constraints alike
scan chains against 1.1's top          PASS, sixteen chains with 1.1's
                                       lengths and inversion
=====================================  ========================================

The 1.6 top goes out with its spare inventory (``egid_x28_gated_spares.txt``),
the change's own: 4 of 360 spares used, the two of 1.4 and
``spare_g05_inv_0`` and ``spare_g05_nand2_1``. Its 19 views have their
checksums in ``SHA256SUMS_gated``, a copy of which is
``handoff_1_6_SHA256SUMS_gated.txt``. The other levels' views and checks
passed as in ``handoff_1_5``.
