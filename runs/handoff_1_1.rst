handoff_1_1
===========

This run builds the views of release 1.1 with ``make -j 2 handoff
HANDOFF_THREADS=2`` at commit 8ce2e2d, in the working build: the top's from
the ECO's layout (``floor_eco``) and its sign-off run
(``signoff_record_1_1``), the tile's from the 1.0 tile and its whole run on
the rebuilt tile GDS. It rebuilt no layout. The release run
(``release_1_1``) rebuilt the same three routed DEFs from a fresh clone,
equal byte for byte, so these views are those of the released layouts. It
took 32 minutes, most of it in the 36 timer sessions of the constraint
checks, and ended::

    == hand-off in build/handoff: 34 views, 32 read-back checks passed

What changed since 1.0
----------------------

- The top's views come from ``build/egid_floor``, and the sign-off run
  that gives their parasitics must have judged that layout's GDS and DEF
  (``check_signoff_run.py --layout``): ``PASS, its 48 inputs unchanged``.
- The constraints are plain SDC, one file for each mode and corner, 12 a
  level, written by ``scripts/plain_sdc.tcl``. Each port budget names the
  register that sign-off's helper picks at that corner as its reference pin,
  for the ECO top ``u_broadcast.tile_event_q[12]`` at SS and
  ``u_broadcast.track_word_q[370]`` at FF in the functional mode.
- The top's scan file lists 2,475 flops in chains 0, 1, 2, 4, 6, 7 and 8
  and 2,474 in the others, with no inverter between flops, equal to the
  lengths that the ECO's scan stage stitched.

Read-back
---------

=========================================  ==========================================
check                                      result
=========================================  ==========================================
abstract against the routed ECO top        748 of 748 pins, outline and obstructions
                                           match
top timing models against the layout's     SS, TT, FF pass; most pessimistic +12.97,
own port timing                            +9.40, +7.31 ps (hold at ``trk_data[0]``),
                                           most optimistic -0.11 ps
tile timing models                         as in 1.0 (``handoff_views``), pass
constraints as the timer holds them,       2,248 alike at the top, 571 at the tile,
plain against sourced, each mode and       reference pins as the helper picked them
corner
port timing, plain against sourced, each   largest difference 0.0000 ps over 2,970
mode and corner                            port paths at the top and 732 at the tile
=========================================  ==========================================

The functional mode at SS read the same worst slacks under both forms as
the sign-off run: setup +110.273 ps and hold +31.511 ps inside the top, with
the worst port setup at ``trk_valid`` (+110.273 ps) and the worst port hold
at ``pass_in[120]`` (+64.076 ps).

The checks of the plain constraints were seen to fail on damaged files, in
a test folder of the same commit: a reference pin changed to another
register on a ``-min`` line (constraints differ, and port timing differs by
1.0644 ps at ``clu_data[0]``), a delay edited by 1 ps in the tile's FF file
(both checks fail), a reference pin changed on a ``-max`` line alone, which
the timer's own view of the constraints does not show and the check of the
named pins fails, and a ``source`` line in a plain file, which the reading
session refuses.

Not checked
-----------

The plain files were read only by OpenSTA and OpenROAD. They carry no
``set_units``; their header says ps and fF. The sourced form is timed in a
session of the project's own made to read the constraints as sign-off does;
that it picks the same registers and gives the same worst slacks as the
sign-off run was compared for this run, not by a check.
