release_1_2
===========

This is the release run of egid 1.2. It is ``make signoff`` on a fresh clone
of the repository at commit 2d94f84, with an empty build folder, beside the
lock as a user's checkout stands. Make built the tile, the 1.0 top, the 1.1
ECO top and both levels of the 1.122 GHz grade from the RTL to the GDS,
held the 1.0 and 1.1 routed DEFs to their releases, ran the project's own
checks on the 1.1 top and the grade, and signed off ``egid_tile``,
``egid_tile_x28``, ``egid_floor`` and ``egid_x28`` with ``--release``. It
started at 18:05 UTC on 21 December 2026 and ended after 100 minutes, on
the 15 cores of the build machine, with make's exit status 0. An earlier
release run of 1.2, on the grade top's first layout, did not pass
(``release_1_2_first``).

Verdicts
--------

The verdict lines and the project checks' result lines are kept in
``release_1_2_signoff.txt``.

::

    SIGNOFF PASS egid_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS egid_tile_x28: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS egid_floor: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS egid_x28: 31 passed; not applicable: antenna, rebuilt, faults

The ``record`` check found every main figure of the four levels within 2%
of ``runs/signoff.csv``: the grade top's as recorded by
``signoff_record_1_2``, the others as before. drc read 36 of the tiles' 72
windows and 160 of the tops' 798, as in the record runs.

=====================  ===============  ===============  ==========  ===========  ================
level                  setup, SS        hold, FF         drop        cell area    port registers'
                                                                                  arrival, SS / TT
                                                                                  / FF
=====================  ===============  ===============  ==========  ===========  ================
``egid_tile``          +38.1 ps         +11.0 ps         0.36%       4,106.3 um2
``egid_tile_x28``      +65.1 ps         +11.4 ps         0.37%       4,104.4 um2
``egid_floor``         +110.3 ps        +10.8 ps         2.29%       2,565.4 um2  363.7 / 275.2 /
                                                                                  224.7 ps
``egid_x28``           +59.0 ps         +14.4 ps         2.23%       2,473.5 um2  364.6 / 275.0 /
                                                                                  223.9 ps
=====================  ===============  ===============  ==========  ===========  ================

Project checks
--------------

==========================================  =====================================
check                                       result
==========================================  =====================================
routed 1.0 and 1.1 DEFs against their       ``egid/final.def: OK``,
releases                                    ``egid_tile/final.def: OK``,
                                            ``egid_floor/final.def: OK``
1.0 tile final layout check, scan shift     passed, ``SHIFT PASS``
1.1 top: all of ``egid_floor-checks``       passed, taps 14.0 ps apart at SS,
                                            11.0 at FF, flat setup +29.9 ps at
                                            SS, hold +10.7 ps at FF
grade tile final layout check               passed, SLVT 3.7%
grade tile scan shift                       ``SHIFT PASS``
grade top final layout check                passed, SLVT 14.6%, channels
                                            2.0 um, chains at 1.1's lengths
grade drop at placement                     1.94%, at most 2.0%
grade flat timing, SS / FF                  setup +52.1 / +205.9 ps, hold
                                            +39.2 / +11.6 ps
grade clock latency, SS / TT / FF           taps 10.8 / 13.9 / 16.2 ps apart,
                                            at most 20
grade port clock, SS / TT / FF, against     registers +1.0 / -0.1 / -0.8 ps,
1.1 (at most 5 ps)                          port registers -1.2 / -0.2 / +0.5
                                            ps, output hold +52.3 ps at FF (at
                                            least +47.5)
grade scan chains against 1.1, and shift    equal lengths and inversion,
                                            ``SHIFT PASS`` through all sixteen
==========================================  =====================================

Layouts
-------

The routed DEFs of the release run::

    5eb740433c5fa4b1855b949ddeac75c8976e31137504bf37d520aa0eea624764  egid_tile/final.def
    23651895b32b7ddbdd5159faaec0682348630064159e8a67ded3cfd44773ffb4  egid/final.def
    c4486b8caacbaa017588781f618f377b04c3508088f36b4cb21307499acb5120  egid_floor/final.def
    846074f99eaaa0444c45fcba66814fa449c3d28113fb40c413494486d321bdfb  egid_tile_x28/final.def
    6aec308d1cb323e54240610ab4410e088f3ffc95f49b7794c85f43fb52bb4ed8  egid_x28/final.def

The first three equal those of releases 1.0 and 1.1, and the grade's
equal those of the working build that ``tile_x28_signoff`` and
``signoff_record_1_2`` signed off with ``--record``. The grade's hand-off
views were then built in the same clone (``handoff_1_2``).
