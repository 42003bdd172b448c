handoff_1_2_first
=================

This first hand-off of the grade failed one comparison; the views of the
release are those of ``handoff_1_2``. This run built the grade's hand-off
views, in the clone of commit f71a980 whose layouts equal those of the first
release run (``release_1_2_first``) byte for byte, after that clone's four
sign-off runs had passed. It ran the grade's targets of ``make handoff``
(``-j 3`` and ``-j 4``, two to three threads a session), the views and read-
back checks of ``egid_tile_x28`` and ``egid_x28`` and the two comparisons
with 1.1, together with the 1.1 views that the comparisons read. The 1.1
views themselves are those of ``handoff_1_1``, whose layouts the release run
rebuilt unchanged, and were not read back again here.

Grade tile
----------

Every check of ``egid_tile_x28`` passed:

=====================================  ========================================
check                                  result
=====================================  ========================================
abstract against the layout            192 of 192 pins, outline 85.212 x
                                       77.220 um, matches
abstract pins against 1.1's tile       PASS, 192 pins, 218 shapes on M5 and M6
timing model read back, SS / TT / FF   PASS at each corner, at most 0.35 ps
                                       from the layout at SS
plain constraints, func and shift at   PASS, 571 constraints alike in each
SS, TT and FF
scan chains against 1.1's tile         PASS, 2,262 and 2,263 flops, chain 1
                                       inverting, as in 1.1
=====================================  ========================================

As for 1.x, the tile's model was written with the layout tool's extraction,
and its read-back with sign-off's parasitics is reported, not judged. At SS
it is up to 3.0 ps optimistic in hold at ``test_mode`` and ``scan_en``,
which case analysis holds in every mode, and up to 3.2 ps optimistic in the
minimum clock-to-output of ``score_value[10]`` and ``score_value[3]``; at TT
one figure (``scan_en``, 2.0 ps) and at FF none lie beyond the limits.

Grade top
---------

=====================================  ========================================
check                                  result
=====================================  ========================================
abstract against the layout            matches
abstract pins against 1.1's top        **FAIL**: 746 signal pins and the M9
                                       supply pins equal; 12 supply shapes at
                                       the die's edges differ
timing model read back, SS / TT / FF   PASS at each corner
scan chains against 1.1's top          PASS, sixteen chains of 2,474 and 2,475
                                       flops, chains 0, 1, 2, 4, 6, 7 and 8
                                       inverting, as in 1.1
plain constraints, func and shift at   PASS, 2,248 constraints alike in each
SS, TT and FF
=====================================  ========================================

The abstract writes every supply wire that touches the die's edge as a
shape of the supply pin. The grade's M7 straps over the tiles, every 2.7 um
instead of 5.4, add three shapes of each supply on the north and south
edges (at x 107.1 to 113.1 um), and the grade's M8 straps, 1.6 um wide
instead of 1.2, no longer end on the west edge as 1.1's three M8 shapes of
each supply at y 101.7 to 116.7 um did::

    FAULT pin VDD: M7 RECT 107.106 0 107.65 0.032 is not in the released pin
    FAULT pin VDD: released M8 RECT 0 101.7 0.04 102.9 is missing
    FAULT pin VSS: M7 RECT 111.418 0 111.962 0.032 is not in the released pin
    FAULT pin VSS: released M8 RECT 0 115.5 0.04 116.7 is missing
    result: FAIL

Sign-off's frozen check, which compares the DEF's pins, found no change, so
these shapes are the abstract's, not the DEF's supply pins. They still
change what the chip's router sees at the block's edge, so the grade is not
yet a drop-in at the abstract, and the comparison stays a failing check. The
cure lies in the grid: M7 straps over the tiles and M8 straps that end at
the die's edge where 1.1's did.

The views of both grade levels, 34 files, are listed with their checksums
in ``SHA256SUMS_x28``. Of the grade's read-back checks, only the top's pin
comparison fails, so ``make handoff`` as a whole ends with an error.

Both comparisons were seen to fail on a bad input before this run: a signal
pin's shape moved by 0.048 um failed the pin comparison, and a chain whose
inverter count was changed by one failed the scan comparison.
