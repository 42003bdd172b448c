release_1_2_first
=================

This was the first release run of egid 1.2; it did not pass, and the
release run is ``release_1_2``. It is ``make signoff`` on a fresh clone
of the repository at commit f71a980, with an empty build folder, beside the
lock as a user's checkout stands. Make built the tile, the 1.0 top, the 1.1
ECO top and both levels of the 1.122 GHz grade from the RTL to the GDS,
held the 1.0 and 1.1 routed DEFs to their releases, ran the project's own
checks on the 1.1 top and the grade, and signed off ``egid_tile``,
``egid_tile_x28``, ``egid_floor`` and ``egid_x28`` with ``--release``. It
started at 12:32 UTC on 21 December 2026 and ended after 140 minutes, on
the 15 cores of the build machine, beside a second clone's run of the same
commit.

The run did not pass. Every sign-off passed at the release bars, but the
last of the grade's own checks failed, so make stopped with an error and
the grade is not released.

Verdicts
--------

The verdict lines are kept in ``release_1_2_first_signoff.txt``.

::

    SIGNOFF PASS egid_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS egid_tile_x28: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS egid_x28: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS egid_floor: 31 passed; not applicable: antenna, rebuilt, faults
    Error: clock_latency.tcl, 120 clock at SS: taps spread over 22.0 ps

The ``record`` check found every main figure of the four levels within 2%
of the record.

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
                                            11.0 at FF
grade tile final layout check               passed, SLVT 3.7%
grade tile scan shift                       ``SHIFT PASS``
grade top final layout check                passed, SLVT 22.9%, channels 2.0 um
grade drop at placement                     1.92%, at most 2.0%
grade flat timing, SS / FF                  setup +53.5 / +201.3 ps, hold
                                            +39.2 / +11.6 ps
grade clock latency, SS                     **failed**: taps 22.0 ps apart, at
                                            most 20
==========================================  =====================================

Make stopped there, so the grade's port clock check at TT and FF and its
scan shift did not run in this clone. The other clone of the same commit,
whose layouts equal these byte for byte (below), ran them: the scan shift
through all sixteen chains gave ``SHIFT PASS``, and the port clock check at
TT had run before on the working build, +1.5 ps from 1.1. The check at SS
stops at the taps before it reaches the port registers.

At SS the grade top's tap branches reach from 351.5 ps (``column_1``) to
373.7 ps (``tiles_0``), while sign-off's port register skew is 14.5 ps and
its mean arrival at the port registers is 2.6 ps after 1.1's. The 1.1 top's
taps lie 14.0 ps apart. The grade's tree was built by the 1.x clock scripts,
whose padding and trimming left 11 ps between branches at the tree stage;
routing and the repairs after it widened that to 22 ps. No attempt was made
to rebalance it before this run (see ``egid_x28_clock_edges``).

Layouts
-------

The routed DEFs of the grade equal those of the working build and of the
other clone, byte for byte::

    846074f99eaaa0444c45fcba66814fa449c3d28113fb40c413494486d321bdfb  egid_tile_x28/final.def
    7a5638bde4a5d74502661ca024df3e1b78403e0083f2d4a82befae9fcacf6821  egid_x28/final.def

The other clone, of the same commit, started 30 minutes earlier. One of its
sign-off jobs was ended by a command meant for a run in the working build,
so its ``make signoff`` did not finish, and its remaining sign-offs and
checks were run by hand in the same folder. Its hand-off views are recorded
in ``handoff_1_2_first``.
