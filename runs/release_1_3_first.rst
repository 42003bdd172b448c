release_1_3_first
=================

This was the first release run of egid 1.3: ``make signoff`` on a fresh
clone at commit 51535c8 with an empty build folder. It started at 23:03 UTC
on 21 December 2026 and stopped at 23:23 with make's exit status 2, before
any sign-off run.

It had built the tile, the 1.0 top, the 1.1 ECO top and the grade tile to
GDS, and the 1.0 and 1.1 routed DEFs equalled their releases. Then the step
that signs off the tiles while it builds the spares top stopped::

    make[1]: *** No rule to make target 'build/egid_x28/final.def', needed by
      'build/egid_x28_spares/groups.digest'.  Stop.

The spares search named the grade top's routed DEF as an input. The finish
stage writes that DEF beside its database, but make knows only the
database, so in an empty build folder make found no way to make the DEF
when it planned the step, before the grade top was routed. In the working
build and in CI the DEF already stood there, so neither met it. The search
now depends on the routed database (commit 521eae2), and the second release
run, ``release_1_3``, started from a fresh clone of that commit.
