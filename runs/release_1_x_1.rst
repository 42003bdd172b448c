release_1_x_1
=============

This is the release run of 1.1.1 to 1.4.1. It began as ``make signoff`` on
a fresh clone of the repository at commit 8a404ba, with an empty build
folder, beside the lock as a user's checkout stands, at 16:49 UTC on 23
December 2026. Make rebuilt the tile, the 1.0 top, the 1.1 ECO top, both
grade levels, both spares levels, the 1.4 top and the 1.5 and 1.6 tops from
the RTL, held the 1.0 to 1.5 routed DEFs to their releases (all ``OK``),
ran the project's checks of the 1.0 tile and the 1.1 top, and signed off
the three tiles at the release bars::

    SIGNOFF PASS egid_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS egid_tile_x28: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS egid_tile_x28_spares: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

The run was stopped at 18:36, when the sign-off of the five earlier tops
(1.1, 1.2, 1.3, 1.4 and 1.6) had begun, because with the working build's
three sign-off runs beside it the machine had 8 GB of memory left. Those
five tops were therefore not signed off again in this clone; their
sign-offs as released are in the records of their releases.

In the same clone, the four changes were then built from the routed tops
that the run had rebuilt, and their routed DEFs equal those of the working
build's signed-off layouts byte for byte (``make release-1.1.1-check`` to
``release-1.4.1-check``, all ``OK``). The clone was fast-forwarded to
commit 6716381, whose only changes against 8a404ba are documents and
``runs/signoff.csv``, which no stage reads, and the four levels were signed
off at the release bars (``make -j 4 LEVEL-signoff``, from 18:43)::

    SIGNOFF PASS egid_floor_timeout: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS egid_x28_timeout: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS egid_x28_spares_timeout: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS egid_x28_scores_timeout: 31 passed; not applicable: antenna, rebuilt, faults

The four runs took 92 minutes side by side. The ``record`` check found
each level's main figures within 2% of ``runs/signoff.csv``. The four
levels' project checks, which ``make signoff`` runs after them, were
started in the clone but had not ended when this record was written; they
passed in the working build (``timeout_mends``, ``signoff_record_1_x_1``).
