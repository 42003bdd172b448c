timeout_edges_1_6
=================

This run measures the edges of the cluster timeout with the top's locked
bench, on the RTL of release 1.6 (level ``egid_x28_gated``, with
``eco/timeout/rtl.patch``) and on a copy with that patch reversed, which is
the 1.5 RTL. It is ``make egid_x28_gated-timeout-edges`` at commit f06df0a,
started at 07:56 UTC on 23 December 2026. The 16 simulations ran two at a
time and took 9 s in all.

``scripts/timeout_edges.py`` writes one case for each variant and offset.
Each case begins with the first 265 lines of ``top_config.txt``, which write
images 0 and 1 and load image 0. In variant a, a cluster header bx 30 with
count 0 is offered at cycle 1000, a load of image 1 at 1100 and the track
header bx 30 at 1100 plus the offset, with no other track event. In variant
b, cluster headers bx 30 and 31 are offered at 1000, the load at 1100, track
header bx 30 at 1200 and track header bx 31 at 1200 plus the offset. Every
case ends with both headers of bx 40 at 4000, so an event that the timeout
drops shows as ``lost_trk`` 1 and ``lost_clu`` 1 on bx 40's candidate.

The bench runs with ``+verbose``. The cases expect no candidate, so every
run ends in BENCH FAIL with each candidate reported as unexpected. The
script reads those candidates and the acceptance cycles from each log,
requires the two acceptances to lie exactly the offset apart and the
bench's failed count to equal the candidates, and compares the outcome with
the last pairing offset written into the script. A missing log or a run
that did not complete fails the target.

Results
-------

The offset is counted from the edge that accepts the load command in
variant a, and from the edge that accepts track header bx 30 in variant b.

=======  ======  ========  ========
variant  offset  1.6       1.5
=======  ======  ========  ========
a        509     paired    paired
a        510     paired    paired
a        511     dropped   paired
a        512     dropped   dropped
a        513     dropped   dropped
b        513     paired    paired
b        514     paired    paired
b        515     dropped   dropped
=======  ======  ========  ========

All 16 outcomes are the expected ones. A track header still pairs 510
cycles after the load command on 1.6 and 511 cycles after it on 1.5, and a
second header still pairs 514 cycles after the first on both releases. The
script's rows for run ``a_511`` and its last line::

    a        511     1.6      dropped   dropped   ok
    a        511     1.5      paired    paired    ok
    timeout edges: 16 of 16 runs as expected

The logs of run ``a_511`` show the one edge between the releases. On 1.6
the track header meets no cluster event, and bx 40 carries both lost
counts (``...0442``)::

    cycle 1100: load command accepted, 0 earlier candidates still to come
    cycle 1611: track word 0 4000001e00000000, rst_n 1
    cycle 4029: candidate 0280000000000442 last 1

On 1.5 the same header pairs, and bx 30 gives its empty candidate::

    cycle 1611: track word 0 4000001e00000000, rst_n 1
    cycle 1637: candidate 01e0000000000002 last 1

The 1.5 copy is the one that ``make egid_x28_gated-loadwait-1-5`` uses. At
the same commit, case ``top_loadwait`` fails there as required, with 24
mismatched candidates after the case completes.

The comparison was seen to fail with the 1.6 figure of variant a set to 511
(run ``a_511`` on 1.6 a miss), and on copies of the logs with one removed,
one cut short, one transfer cycle moved and one lost count changed.

Limits
------

The edges were measured on the RTL only, not on a netlist. Every event has
count 0, one load of image 1 is pending, and the bench neither stalls nor
resets. The timeout while ``clu_ready`` is low with no load command accepted
(four waiting cluster events holding every slot) is run only by case
``top_loadwait``, which checks its candidates but not its edges. The runs
stand outside the design's bench list and sign-off, since each one ends in
BENCH FAIL by design. CI runs the target in its function group.
