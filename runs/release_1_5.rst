release_1_5
===========

This is the release run of egid 1.5. It is ``make signoff`` on a fresh clone
of the repository at commit 3a898a9, with an empty build folder, beside the
lock as a user's checkout stands. Make built the tile, the 1.0 top, the 1.1
ECO top, both levels of the 1.122 GHz grade, both spares levels, the 1.4 top
and the 1.5 top from the RTL to the GDS, held the 1.0 to 1.4 routed DEFs to
their releases, ran the project's own checks on the 1.1 top, the grade, the
spares levels, the 1.4 top and the 1.5 top, and signed off ``egid_tile``,
``egid_tile_x28``, ``egid_tile_x28_spares``, ``egid_floor``, ``egid_x28``,
``egid_x28_spares``, ``egid_x28_scores`` and ``egid_x28_gated`` with
``--release``. It started at 21:04 UTC on 22 December 2026 and ended after
79 minutes, on the 15 cores of the build machine, with make's exit status 0.
The commits after 3a898a9 change documents, records and a make target that
no stage reads.

Verdicts
--------

The verdict lines and the project checks' result lines are kept in
``release_1_5_signoff.txt``.

::

    SIGNOFF PASS egid_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS egid_tile_x28: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS egid_tile_x28_spares: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS egid_floor: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS egid_x28_scores: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS egid_x28_gated: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS egid_x28: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS egid_x28_spares: 31 passed; not applicable: antenna, rebuilt, faults

The ``record`` check found every main figure of the eight levels within 2%
of ``runs/signoff.csv``: the 1.5 top's as recorded by
``signoff_record_1_5``, the others as before.

========================  ==========  ==========  ======  ===========  ==========
level                     setup, SS   hold, FF    drop    cell area    power
========================  ==========  ==========  ======  ===========  ==========
``egid_tile``             +38.1 ps    +11.0 ps    0.36%   4,106.3 um2  13.21 mW
``egid_tile_x28``         +65.1 ps    +11.4 ps    0.37%   4,104.4 um2  13.75 mW
``egid_tile_x28_spares``  +66.1 ps    +11.4 ps    0.37%   4,131.8 um2  13.80 mW
``egid_floor``            +110.3 ps   +10.8 ps    2.29%   2,565.4 um2  207.56 mW
``egid_x28``              +59.0 ps    +14.4 ps    2.23%   2,473.5 um2  219.92 mW
``egid_x28_spares``       +56.0 ps    +14.1 ps    2.23%   2,519.2 um2  220.35 mW
``egid_x28_scores``       +56.0 ps    +14.1 ps    2.23%   2,519.2 um2  220.35 mW
``egid_x28_gated``        +58.6 ps    +12.7 ps    1.85%   2,525.3 um2  170.89 mW
========================  ==========  ==========  ======  ===========  ==========

Project checks of 1.5
---------------------

The checks of the earlier levels read as in ``release_1_4``.

==========================================  =====================================
check                                       result
==========================================  =====================================
routed 1.0 to 1.4 DEFs against their        ``OK`` for all eight
releases
1.5 top final layout check                  passed, SLVT 14.4%
changed drivers against the ECO's record    equal, each excepted in the sign-off
                                            configuration
removed fillers against the ECO's record    71, equal
1.5 flat timing, SS / FF                    setup +53.1 / +205.9 ps, hold
                                            +39.2 / +11.6 ps
1.5 top clock, against 1.1                  taps 12.4 / 15.0 / 16.0 ps,
                                            registers +0.8 / -0.1 / -0.6 ps,
                                            port registers -1.8 / -0.3 / +0.8
                                            ps, output hold +52.2 ps at FF
1.5 chains against 1.1, and shift           equal lengths and inversion,
                                            ``SHIFT PASS`` through all sixteen
bench on the 1.5 RTL with the clock gate    12 of 12 passed
checker
checker on broken gates                     failed as required on each of three,
                                            passed with ``test_mode`` high
four-state reset check, 1.5 RTL             ``notloaded`` 6,133 and ``reset``
                                            18,431 checks passed, 38 of 38 gated
                                            pins unknown before the first reset
==========================================  =====================================

Layouts
-------

The 1.5 top's routed DEF equals that of ``gated_eco_1_5`` and of the sign-off
record byte for byte. Its digest is kept in ``runs/release_1_5_def.sha256``
for the release checks of later levels (``make release-1.5-check``)::

    f15eec795d20797c782065e704540d3e77aee1448c95acd98d098f83a362a439  egid_x28_gated/final.def
