release_1_6
===========

This is the release run of egid 1.6. It is ``make signoff`` on a fresh clone
of the repository at commit 67e6394, with an empty build folder, beside the
lock as a user's checkout stands. Make built the tile, the 1.0 top, the 1.1
ECO top, both levels of the 1.122 GHz grade, both spares levels, the 1.4
top, the 1.5 top and the 1.6 change from the RTL to the GDS, held the 1.0 to
1.5 routed DEFs to their releases, ran the project's own checks on the 1.1
top, the grade, the spares levels and the level of 1.5 and 1.6, and signed
off ``egid_tile``, ``egid_tile_x28``, ``egid_tile_x28_spares``,
``egid_floor``, ``egid_x28``, ``egid_x28_spares``, ``egid_x28_scores`` and
``egid_x28_gated`` (the 1.6 top) with ``--release``. It started at 10:03 UTC
on 23 December 2026 and ended after 152 minutes, on the 15 cores of the
build machine with a CI run and a hand-off beside it for its first 70
minutes, with make's exit status 0. The commits after 67e6394 change
documents, records and a make target that no stage reads
(``release-1.6-check``).

Verdicts
--------

The verdict lines and the project checks' result lines are kept in
``release_1_6_signoff.txt``::

    SIGNOFF PASS egid_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS egid_tile_x28: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS egid_tile_x28_spares: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS egid_x28_scores: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS egid_floor: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS egid_x28_gated: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS egid_x28_spares: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS egid_x28: 31 passed; not applicable: antenna, rebuilt, faults

The ``record`` check found every main figure of the eight levels within 2%
of ``runs/signoff.csv``, the 1.6 top's as recorded by ``signoff_record_1_6``.
The grade tile passed at the release bars with the layout check's open row
in ``signoff/pending``, which the sign-off command leaves to the project.

Project checks of 1.6
---------------------

==========================================  =====================================
check                                       result
==========================================  =====================================
routed 1.0 to 1.5 DEFs against their        ``OK`` for all nine
releases
1.6 top final layout check                  passed
1.6 flat timing, SS / FF                    setup +52.7 / +204.9 ps, hold
                                            +39.2 / +11.6 ps
1.6 top clock, against 1.1                  taps 12.4 / 15.0 / 16.0 ps, port
                                            registers -1.8 / -0.3 / +0.8 ps,
                                            registers +0.7 / -0.2 / -0.6 ps,
                                            output hold +52.2 ps at FF
1.6 chains against 1.1, and shift           equal lengths and inversion,
                                            ``SHIFT PASS`` through all sixteen
1.5 ECO's drivers and fillers               equal to their records
bench with the clock gate checker           13 of 13 passed, ``loadwait`` and
                                            the stall run among them
checker on broken gates                     failed as required on each of three
case ``loadwait`` on the 1.5 RTL            failed as required, 24 candidates
                                            mismatched
timeout edges on the 1.6 and 1.5 RTL        16 of 16 as expected
==========================================  =====================================

Layouts
-------

The 1.6 top's routed DEF equals that of ``timeout_eco_1_6`` and of the
sign-off record byte for byte. Its digest is kept in
``runs/release_1_6_def.sha256`` for the release checks of later changes
(``make release-1.6-check``)::

    4e6acf4d2694b701bfa9b834beb874aab0d59151e0e4c0cc6ab1855c9d1f5c9d  egid_x28_gated/timeout/final.def

The hand-off of 1.6 was made in the working build at the same commit
(``handoff_1_6``), not again in this clone.
