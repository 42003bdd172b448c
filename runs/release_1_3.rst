release_1_3
===========

This is the release run of egid 1.3. It is ``make signoff`` on a fresh clone
of the repository at commit 521eae2, with an empty build folder, beside the
lock as a user's checkout stands. Make built the tile, the 1.0 top, the 1.1
ECO top, both levels of the 1.122 GHz grade and both spares levels from the
RTL to the GDS, held the 1.0, 1.1 and 1.2 routed DEFs to their releases, ran
the project's own checks on the 1.1 top, the grade and the spares levels,
and signed off ``egid_tile``, ``egid_tile_x28``, ``egid_tile_x28_spares``,
``egid_floor``, ``egid_x28`` and ``egid_x28_spares`` with ``--release``. It
started at 23:41 UTC on 21 December 2026 and ended after 148 minutes,
on the 15 cores of the build machine, with make's exit status 0. The first
release run of 1.3 stopped before any sign-off (``release_1_3_first``).

Verdicts
--------

The verdict lines and the project checks' result lines are kept in
``release_1_3_signoff.txt``.

::

    SIGNOFF PASS egid_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS egid_tile_x28: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS egid_tile_x28_spares: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS egid_floor: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS egid_x28: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS egid_x28_spares: 31 passed; not applicable: antenna, rebuilt, faults

The ``record`` check found every main figure of the six levels within 2%
of ``runs/signoff.csv``: the spares levels' as recorded by
``signoff_record_1_3``, the others as before.

========================  ==========  ==========  ======  ===========  =====================
level                     setup, SS   hold, FF    drop    cell area    registers' arrival,
                                                                       SS / TT / FF
========================  ==========  ==========  ======  ===========  =====================
``egid_tile``             +38.1 ps    +11.0 ps    0.36%   4,106.3 um2  164.6 / 123.3 / 100.0
``egid_tile_x28``         +65.1 ps    +11.4 ps    0.37%   4,104.4 um2  162.7 / 121.4 / 98.6
``egid_tile_x28_spares``  +66.1 ps    +11.4 ps    0.37%   4,131.8 um2  162.8 / 121.4 / 98.6
``egid_floor``            +110.3 ps   +10.8 ps    2.29%   2,565.4 um2  363.7 / 275.2 / 224.7
``egid_x28``              +59.0 ps    +14.4 ps    2.23%   2,473.5 um2  364.6 / 275.0 / 223.9
``egid_x28_spares``       +56.0 ps    +14.1 ps    2.23%   2,519.2 um2  364.9 / 275.1 / 224.1
========================  ==========  ==========  ======  ===========  =====================

Project checks
--------------

==========================================  =====================================
check                                       result
==========================================  =====================================
routed 1.0, 1.1 and 1.2 DEFs against        ``OK`` for all five
their releases
1.0 tile final layout check, scan shift     passed, ``SHIFT PASS``
1.1 top: all of ``egid_floor-checks``       passed, taps 14.0 ps apart at SS,
                                            11.0 at FF, flat setup +29.9 ps at
                                            SS, hold +10.7 ps at FF
grade tile final layout check, shift        passed, SLVT 3.7%, ``SHIFT PASS``
grade top final layout check                passed, SLVT 14.6%
grade drop at placement                     1.94%, at most 2.0%
grade flat timing, SS / FF                  setup +52.1 / +205.9 ps, hold
                                            +39.2 / +11.6 ps
grade clock, against 1.1                    taps 10.8 / 13.9 / 16.2 ps,
                                            registers +1.0 / -0.1 / -0.8 ps,
                                            output hold +52.3 ps at FF
grade scan chains against 1.1, and shift    equal, ``SHIFT PASS``
spares tile inventory                       12 groups, 0.66% of the cell area,
                                            flops within 2.2 ps
spares tile final layout check              passed, SLVT 3.6%
spares tile shift, traced lengths           ``SHIFT PASS``
spares tile abstract against the grade's    equal
spares tile and top removed fillers         188 and 167, as listed
spares top inventory                        20 groups, 1.82% of the cell area,
                                            flops within 3.0 ps
spares top final layout check               passed, SLVT 14.3%
spares top drop, estimated                  1.95%, at most 2.0%
spares flat timing, SS / FF                 setup +53.2 / +204.5 ps, hold
                                            +39.2 / +11.6 ps
spares top clock, against 1.1               taps 11.0 / 14.0 / 16.2 ps,
                                            registers +1.3 / +0.0 / -0.6 ps,
                                            port registers -1.0 / -0.1 / +0.6
                                            ps, output hold +51.4 ps at FF
spares top chains against 1.1, and shift    equal lengths and inversion,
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
    a9b109d54a264ab288dbd8e9c5a33d4f680a618ccebeabc900236bd12c97fefe  egid_tile_x28_spares/final.def
    f3b2fecd17a8461cb3c0bac4e8f4e06127a23aa342a75874908ed744803db89c  egid_x28_spares/final.def

The first five equal those of releases 1.0, 1.1 and 1.2, and the spares
levels' equal those of the working build that ``signoff_record_1_3``
signed off with ``--record``. ``runs/release_1_3_def.sha256`` keeps the
spares levels' digests for the next release. The hand-off views were then
built in the same clone (``handoff_1_3``).
