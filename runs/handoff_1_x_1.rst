handoff_1_x_1
=============

This run is the hand-off with the tops of releases 1.1.1 to 1.4.1 in the
place of those of 1.1 to 1.4: ``make -j 4 handoff`` in the working build
at commit 668d169, from an empty ``build/handoff``, after the sign-off runs
of ``signoff_record_1_x_1`` and fresh runs of the three tiles and of the
1.6 top. It took 90 minutes beside the release run's sign-offs and ended::

    == hand-off in build/handoff: 144 views, 142 read-back checks passed

Each top's parasitics were copied only after ``check_signoff_run.py`` had
found its sign-off run whole and of the delivered layout, for example::

    handoff: sign-off run of egid_floor_timeout on build/egid_floor/timeout: PASS, its 48 inputs unchanged
    handoff: sign-off run of egid_x28_timeout on build/egid_x28/timeout: PASS, its 49 inputs unchanged
    handoff: sign-off run of egid_x28_spares_timeout on build/egid_x28_spares/timeout: PASS, its 49 inputs unchanged
    handoff: sign-off run of egid_x28_scores_timeout on build/egid_x28_scores/timeout: PASS, its 49 inputs unchanged

The abstract pins and outline and the scan chains of every mended top
passed against those of 1.1.1, as 1.1's replacements must. The 1.3.1 and
1.4.1 GDS differ from the routed 1.3 and 1.4 tops only on::

    layers that differ: M1 (19/0), M2 (20/0), V1 (21/0), V2 (25/0), M3 (30/0), V3 (35/0), M4 (40/0)

The checksum files of the four releases whose views changed are kept as
``handoff_1_x_1_SHA256SUMS.txt`` (1.0 tile and 1.1.1 top),
``handoff_1_x_1_SHA256SUMS_x28.txt``, ``handoff_1_x_1_SHA256SUMS_spares.txt``
and ``handoff_1_x_1_SHA256SUMS_scores.txt``. The hand-off was not run
again in the release clone.
