egid specification
==================

egid is the electron track-cluster scorer of a Level-1 trigger correlator.
It takes one event every 468 cycles of ``clk`` from the regionizer, scores
every track of the event against every cluster with a boosted-tree ensemble,
and sends the best track for each cluster to the next stage as a 64-bit
candidate word. Eight identical scoring tiles (``egid_tile``) do the
arithmetic, eight pairs a cycle. The top partition (``egid``) holds the
memories, the stream feeders, the configuration decoder, the event scheduler,
the argmax and a 256-bit pass-through bus. The block is built on ASAP7 and
closed at 960 ps at the SS corner (0.63 V, 100 C), with hold also met at FF.

The word formats, the arithmetic and the ordering rules below are exact.
The reference model (``model/egid_model.py``) follows them bit for bit, and
the testbenches compare the RTL with it.

Release 1.1 adds a score floor to each ensemble image. A cluster whose best
track scores below the floor of the loaded ensemble gives no match. Until
release 1.4 this was the only functional change from release 1.0. It lies in
the top partition alone and was made as an ECO on the routed 1.0 top (see
`RTL freeze`_), and the patched copy of the reference model that the ECO
builds follows the floor rule. Where a rule below changes with it, the text
marks the release 1.1 change and gives the 1.0 rule.

Release 1.4 changes what the candidate of a best track below the floor
carries (see `Best track and candidate word`_). It was made in the metal
layers alone on the routed top of release 1.3, with two of its spare cells
(see `Spares`_).

Release 1.5 puts a clock gate in front of each clock pin of the ten
memories, so that a memory port is clocked only in the cycles in which it
is used (see `Memories`_, `Memory clock gates`_ and `Power`_). It changes
nothing at the ports, and it was made as an ECO on the routed top of
release 1.4.

Release 1.6 lets the cluster event timeout run while ``clu_ready`` is low as
well as while a load command is pending (see `Pairing by bunch-crossing
number`_). It was made in the metal layers alone on the routed top of
release 1.5, with two of its spare cells. Releases 1.1.1, 1.2.1, 1.3.1 and
1.4.1 make the same change on the routed tops of releases 1.1 to 1.4. The
1.3 and 1.4 tops give it two spare cells, and the 1.1 and 1.2 tops, which
have no spares, get two added cells on filler sites.

Streams and words
-----------------

The track stream (``trk_valid``, ``trk_ready``, ``trk_data``) and the
cluster stream (``clu_valid``, ``clu_ready``, ``clu_data``) are 64-bit
valid/ready streams. A word is transferred on a rising edge of ``clk`` at
which valid and ready are both high. Valid may rise and fall at any time, and
the data is only read in a transfer cycle. Each ready output comes straight
from a register.

Bits 63:62 of every word give its type.

======  ======================  =====================================
type    name                    streams
======  ======================  =====================================
``00``  item                    track or cluster word
``01``  event header            both
``10``  configuration header    cluster stream only
``11``  configuration data      cluster stream only
======  ======================  =====================================

Event header
~~~~~~~~~~~~

=========  ======================================================
bits       field
=========  ======================================================
63:62      ``01``
43:32      bunch-crossing number, unsigned, 0 to 3563
7:0        item count, unsigned, 0 to 255
others     ignored
=========  ======================================================

Track word
~~~~~~~~~~

=========  =========  ===================================================
bits       field      format
=========  =========  ===================================================
63:62      type       ``00``
61:48      ``pt``     unsigned 14 bits, 0.25 GeV a step
47:36      ``eta``    signed 12 bits
35:24      ``phi``    signed 12 bits, 4096 steps a full turn
23:14      ``chi2``   unsigned 10 bits
13:10      ``hits``   unsigned 4 bits
9:0        ``z0``     signed 10 bits
=========  =========  ===================================================

Cluster word
~~~~~~~~~~~~

=========  ==========  ==================================================
bits       field       format
=========  ==========  ==================================================
63:62      type        ``00``
61:48      ``energy``  unsigned 14 bits, 0.25 GeV a step
47:36      ``eta``     signed 12 bits, same scale as the track's
35:24      ``phi``     signed 12 bits, same scale as the track's
23:16      ``hoe``     unsigned 8 bits, hadronic over electromagnetic
15:8       ``width``   unsigned 8 bits, shower width
7:0        ``iso``     unsigned 8 bits, isolation sum
=========  ==========  ==================================================

Configuration header
~~~~~~~~~~~~~~~~~~~~

=========  ==============================================================
bits       field
=========  ==============================================================
63:62      ``10``
61:60      opcode: ``00`` write, ``01`` load, ``10`` and ``11`` reserved
54:48      write: first tree memory address (bit 6 is the image)
48         load: image
39:32      write: number of memory words N, 0 to 255
others     ignored
=========  ==============================================================

A write header is followed by 2N configuration data words. Data words 2k and
2k+1 carry the low and the high half of the memory word at address
(first + k) mod 128. Bits 31:0 of a data word hold the half, and bits 61:32
are ignored. The memory word is written when its high half is accepted.

Event framing
-------------

An event starts on each stream with an event header and continues with its
item words. The event is complete on that stream when as many item words as
the header's count have been accepted after it. An event with a count of 0 is
complete at its header. An event holds at most 128 tracks and 24 clusters.
Item words past those numbers (up to the count) are accepted and dropped, and
every candidate word of the event carries the overflow flag of that stream.
The flag is set by the arrival of the 129th track or 25th cluster word, not by
the count alone, so an event closed early by a header before that word carries
no overflow flag.

A header word (event or configuration) that arrives while the current event
on that stream is still short of its count closes that event with the items
received so far, and every candidate word of the event carries the truncated
flag. Item words that arrive when no event expects them, and configuration
data words that arrive when no write packet expects them, are accepted and
dropped without a report. On the track stream, configuration headers and
configuration data words are accepted and dropped.

After a reset each stream drops every word until its first header.

Pairing by bunch-crossing number
--------------------------------

Events wait in arrival order on each stream. The scheduler compares the
oldest waiting event of each stream once both headers have arrived. When their
bunch-crossing numbers are equal, the two form one event. When they differ,
the older of the two is dropped, and its slot is freed once the event is
complete on its stream. Age is counted on the orbit of 3564 crossings: with
``d = (a - b)`` taken modulo 3564 into 0 to 3563, number
``a`` is newer than ``b`` when ``0 < d < 1782``, and older when
``d > 1782``. Two numbers exactly half an orbit apart (``d = 1782``) are
ambiguous, and the track event is dropped.

Dropped track events and dropped cluster events are counted separately,
each count saturating at 15. When two events are paired, both counts go into
every candidate word of the paired event and are then cleared, so an event
reports the events lost between it and the previous paired event in stream
order.

A cluster event at the head of its queue, with no track event waiting, is
dropped once it has stayed so for 512 cycles while a load command is
pending or while ``clu_ready`` is low. It is counted in ``lost_clu`` of the
next paired event, as if a newer track header had shown the mismatch.
Cluster events whose tracks never come can therefore hold neither a load nor
the cluster stream for good. The same drop also happens when the track
stream stalls for more than 512 cycles while the cluster stream is held.
The timeout lies above the largest offset between the streams that the
regionizer produces (see `Latency and throughput`_), so under its rule no
event that would pair is lost by it.

This timeout, with the edges below, is that of releases 1.1.1 to 1.4.1 and
1.6. Releases 1.0 and 1.5, and releases 1.1 to 1.4 as first built, run it
only while a load command is pending and start its count one edge later
(the release notes, section Known faults).

The edges are these. A header is waiting from the edge after the one that
accepts it. A comparison of the two oldest events ends at the
third edge after both are waiting, so a track header that meets a waiting
cluster event is compared at the fourth edge after its own. A pairing also
waits until the event paired before it has started. The count starts at the
latest of the edge at which ``clu_ready`` falls (the edge that accepts a load
command lowers it), the edge at which the cluster event reaches the head of
its queue, and the end of the comparison that leaves no track event waiting.
The cluster event is dropped at the 512th edge after the start, unless a track
header is accepted at least two edges before that edge. With a cluster event
waiting at the head, a track header accepted 510 cycles after the edge that
accepts the load command therefore still pairs, and one at 511 does not. After
a pairing, a new track header still pairs when accepted up to 514 cycles after
the pairing header (run ``timeout_edges_1_6`` on the 1.6 RTL, and run
``timeout_mends`` on the RTL of 1.1.1, which 1.2.1 and 1.3.1 share, and of
1.4.1).

Configuration
-------------

The tree memory holds two ensemble images of 64 words of 64 bits. Image
``i`` word ``w`` lies at address ``64 i + w``. A load command copies one
image to the node and setting registers of all eight tiles at once. From
release 1.1 the same copy also loads the score floor register in the top
(see `Score floor`_).

The order on the cluster stream decides which events a load applies to.
From the cycle after a load command is accepted until its copy has finished,
``clu_ready`` is low, so no later write or event can overtake it. The load
waits until every event whose cluster header came before it has issued its
last pair and the last pair has left the tiles. It then reads the 64 words of
its image in order and sends 128 words on the load bus, the low half of word
``w`` at load address ``2w`` and the high half at ``2w + 1``. When the last
load word has been sent, the ensemble is marked loaded and ``clu_ready`` may
rise again. Track words keep flowing during a load, so the events ahead of it
can complete.

A load holds the cluster stream for the events ahead of it plus at most 140
cycles for the copy.

Load bus map
~~~~~~~~~~~~

Tree ``t`` (0 to ``NUM_TREES`` - 1) uses load addresses ``6t`` to ``6t + 5``.
A node field is 16 bits: bits 15:12 select a feature and bits 11:0 hold a
signed threshold. A leaf is a signed 8-bit value.

==============  ===========================================================
address         contents
==============  ===========================================================
6t + 0          node 0 in bits 15:0, node 1 in bits 31:16
6t + 1          node 2, node 3
6t + 2          node 4, node 5
6t + 3          node 6 in bits 15:0
6t + 4          leaves 0 to 3, leaf ``i`` in bits ``8i + 7 : 8i``
6t + 5          leaves 4 to 7
96              ``win_eta`` in bits 11:0, ``win_phi`` in bits 27:16, unsigned
97              ``chi2_edge0`` 9:0, ``chi2_edge1`` 19:10, ``chi2_edge2`` 29:20
98              ``hits_min0`` 3:0, ``hits_min1`` 7:4
99              score floor 11:0, floor enable 12, bits 31:13 clear to
                enable (release 1.1, ignored in 1.0)
others          ignored
==============  ===========================================================

Unused bits of a used address are ignored. Address 99 is the exception,
because its bits 31:13 take part in the enable.

Score floor
~~~~~~~~~~~

The score floor is the release 1.1 change. Load address 99, the high half of
image word 49, carries the score floor of the ensemble. The tiles ignore this
address, and a 13-bit register in the top takes the word when the load bus
carries it. In release 1.0 address 99 was ignored everywhere.

=======  ===========  ======================================================
bits     field        meaning
=======  ===========  ======================================================
11:0     ``floor``    lowest score that still gives a match, signed
12       enable       set to enable the floor
31:13    none         must be 0, or the floor is disabled
=======  ===========  ======================================================

The floor is enabled only when bit 12 is set and bits 31:13 are clear. When it
is disabled, every candidate is as in release 1.0, in every release.
Every 1.0 image sends address 99, because word 49 also carries ``hits_min0``
and ``hits_min1`` in its low half, and the enable rule keeps those images
working. An image that pads address 99 with zeros or with ones keeps its 1.0
results.

You set the floor in the image, in the high half of memory word 49 (the
second configuration data word of that memory word). To enable a floor F
from -2048 to 2047, write ``0x1000 + (F mod 4096)``, for example ``0x1FD8``
for -40. To keep the 1.0 results, write 0. All ones, and any value with bit 12
clear, disable the floor as well.

From release 1.4 a best track below the enabled floor keeps its track index
and score in the candidate, with ``match`` clear (see `Best track and
candidate word`_). You can therefore read the scores that a floor suppresses
while you choose it. No word of address 99 changes its meaning, so an image
gives the same ``match`` bits on every 1.x release. With at most 16 trees a
score is at most 2032, the sum of sixteen leaves of 127, so a floor of 2033
or more suppresses every match.

The floor that judges an event is the one loaded with the ensemble that scored
it. A load starts only after every event whose cluster header came before it
has issued its last pair and that pair has left the tiles. Address 99 is the
100th word of the copy, so the floor register changes about 100 cycles after
the copy starts. The last candidate of an earlier event is built within four
cycles after its last pair leaves the tiles, in the three argmax stages and the
close of the cluster. The floor therefore never changes while an earlier event
still has a cluster open, and events after the load start only once the copy
has finished. The assertion ``floor_waits_for_open_clusters`` in the top's RTL
checks this in every simulation. When the floor is written, no event ahead of
the load may be waiting or sending pairs, no pair may be in the broadcast or
the tiles, and none may have left the tiles in the four cycles before.

Scoring
-------

Schedule
~~~~~~~~

Track ``t`` of an event goes to bank ``t mod 8`` at entry ``t div 8`` of the
event's slot. An event starts when both of its streams are complete, the
previous event has issued its last pair, and no load is ahead of it. With
``T`` tracks and ``C`` clusters kept, it issues ``G = max(1, ceil(T / 8))``
groups for each cluster, cluster 0 first, groups in ascending order. In the
pair cycle of cluster ``c`` and group ``g``, tile ``j`` scores track
``8g + j`` against cluster ``c``. A pair whose track index is ``T`` or more is
invalid. An event with ``C = 0`` issues no pairs and gives one candidate word.

Features
~~~~~~~~

Each pair gives 16 features of 12 bits, compared as signed numbers. Saturation
to 12 bits signed clamps to -2048 and 2047, and to 11 bits unsigned clamps to
2047.

====  =============  ==========================================================
slot  name           value
====  =============  ==========================================================
0     ``deta``       track eta - cluster eta, saturated to 12 bits signed
1     ``dphi``       track phi - cluster phi, the low 12 bits as signed
2     ``adeta``      absolute value of ``deta``, saturated to 2047
3     ``adphi``      absolute value of ``dphi``, saturated to 2047
4     ``eop``        E/p, unsigned 3.7, zero-extended
5     ``pt``         track ``pt`` shifted right by 2, saturated to 2047
6     ``energy``     cluster ``energy`` shifted right by 2, saturated to 2047
7     ``quality``    quality code, 0 to 15
8     ``chi2``       track ``chi2``
9     ``hits``       track ``hits``
10    ``trk_eta``    track ``eta``
11    ``clu_eta``    cluster ``eta``
12    ``hoe``        cluster ``hoe``
13    ``width``      cluster ``width``
14    ``iso``        cluster ``iso``
15    ``z0``         track ``z0``, sign-extended
====  =============  ==========================================================

The loose window is passed when ``adeta <= win_eta`` and ``adphi <= win_phi``,
compared as unsigned numbers.

The quality code is ``4 * chi2_bin + hit_class``, where ``chi2_bin`` counts
the edges ``chi2_edge0`` to ``chi2_edge2`` with ``chi2 >= edge``, and
``hit_class`` counts ``hits_min0`` and ``hits_min1`` with ``hits >= min``.

E/p
~~~

E/p is the cluster energy over the track ``pt``, from a 64-entry seed and one
Newton step, in integers:

#. ``p = max(pt, 1)``; ``k`` is the position of its leading one (0 to 13).
#. ``m = p << (13 - k)``, a 14-bit mantissa with bit 13 set.
#. ``s = m[12:7]``; the seed is ``x0 = (1048576 + 129 + 2s) div (258 + 4s)``,
   which is 4096 * 128 / (129 + 2s) rounded to nearest (2056 to 4064).
#. ``u = (m * x0) >> 13``; ``e = 8192 - u``; ``x1 = (x0 * e) >> 12``.
#. ``q = (energy * x1) >> (5 + k)``; ``eop = min(q, 1023)``.

Trees and score
~~~~~~~~~~~~~~~

Each node compares the feature that its select names with its threshold and
gives ``r = 1`` when ``feature >= threshold``. A tree starts at node 0, goes
to node ``1 + r0``, then to node ``3 + 2 r0 + r1'``, where ``r1'`` is the
result of the second node visited, and picks leaf ``4 r0 + 2 r1' + r2'``,
``r2'`` being the result of the third node visited. The score is the sum of
the ``NUM_TREES`` picked leaves, saturated to 12 bits signed.

A tile's ``score_valid`` is high for a pair that is valid and inside the
loose window. Its ``score_value`` is the score in that cycle, and is not
defined in other cycles.

Best track and candidate word
-----------------------------

For each cluster, the best track is the valid, in-window pair with the
highest score. Among equal scores the lowest track index wins. A cluster
with no such pair gives a candidate with ``match`` clear and with track index
and score 0.

The release 1.1 change adds a floor to this rule. When the loaded ensemble
has its floor enabled, a best track whose score is below the floor, compared
as signed numbers, is no match. A score equal to the floor is a match. From
release 1.4 the candidate of such a cluster has ``match`` clear and keeps the
best track's index and score, and every other field is unchanged. In
releases 1.1 to 1.3 it read as for a cluster with no valid, in-window pair,
with track index and score 0. In release 1.0 the best track always gave a
match.

A cluster with no valid, in-window pair, and every candidate while no
ensemble is loaded, still reads track index 0 and score 0. A suppressed best
track of score 0 at track index 0 therefore reads exactly like a cluster
with no valid pair.

For ``match``, applying the floor to the best track alone is the same as
dropping every pair below the floor first. The highest score at or above the
floor is the highest score overall whenever that reaches the floor, there is
none otherwise, and ties are broken as before. In releases 1.1 to 1.3 the
whole word was the same either way.

Candidates leave in cluster order, one a cycle at most, with ``cand_valid``
high for one cycle each. ``cand_last`` is high with the last candidate of an
event and low in every cycle without a candidate. ``cand_data`` keeps the last
candidate between candidates. An event with no clusters gives one candidate
with ``empty`` set, cluster index 0, cluster energy 0 and ``cand_last`` high.

=========  =====================  =============================================
bits       field                  meaning
=========  =====================  =============================================
63:52      ``bx``                 bunch-crossing number of the event
51:47      ``cluster``            cluster index in the event
46:40      ``track``              index of the best track
39:28      ``score``              its score, signed
27:14      ``energy``             cluster ``energy``
13:10      ``lost_trk``           track events dropped before this event
9:6        ``lost_clu``           cluster events dropped before this event
5          ``truncated``          a stream of this event was closed early
4          ``not_loaded``         no ensemble was loaded
3          ``clu_overflow``       the event had more than 24 clusters
2          ``trk_overflow``       the event had more than 128 tracks
1          ``empty``              the event had no clusters
0          ``match``              a valid, in-window track was found, at or
                                  above the floor when one is enabled
                                  (release 1.1)
=========  =====================  =============================================

Reset
-----

``rst_n`` is asynchronous and active low. It passes a two-stage synchronizer
and then a registered distribution tree. The tile registers that hold the
ensemble have no reset. A reset clears the loaded mark, so until the next load
has finished every candidate carries ``not_loaded`` with ``match`` clear,
track index 0 and score 0. The tree memory keeps its contents, so a load
command alone restores the ensemble.

In release 1.1 the score floor register has no reset either. It keeps its
value through a reset, and at power-up it is undefined until the first load
sends address 99. A reset clears the loaded mark as in release 1.0, and only
a whole copy sets it again, which writes the floor with its ensemble. A floor
kept through a reset, or undefined after power-up, therefore never judges a
candidate.

A reset drops every event that has not given all its candidates, every
pending configuration packet and the lost-event counts. Both ready outputs
fall before any register behind them enters reset, and rise only in the cycle
after every register behind them, the tiles included, has left reset. Words
accepted after ``rst_n`` falls and before ready falls belong to events that
the reset drops. Ready falls at most four rising edges after ``rst_n`` falls
(two synchronizer stages, the clear of the ready register, and one edge for
an ``rst_n`` edge that misses the first), which is also the longest window in
which a word can still be accepted. ``rst_n`` must be held low for at least
two cycles with ``clk`` running. The exact edges are given in the interface
description, section Reset.

Latency and throughput
----------------------

The regionizer sends every word of an event within 200 cycles of the start
of the event's 468-cycle period. The event latency, from the last input word
of an event on either stream to its last candidate word, is at most 410
cycles under that rule. A full event (128 tracks, 24 clusters) issues its 384
pair cycles after its last word, and its last candidate leaves 404 cycles
after that word, 388 ns at 960 ps:

=====================================================  ======
step                                                   cycles
=====================================================  ======
last input word to event start                         1
issue of the 384 pair cycles, the last at start + 383  383
bank read and broadcast to the tile inputs             3
tile, ``TILE_LATENCY``                                 12
argmax tree                                            3
running best and candidate register                    2
total                                                  404
=====================================================  ======

Back-to-back full events leave every 384 cycles. The workload run of the
top's bench has no full event, and its largest event latency is 373 cycles
(run ``function_signoff``).

The tile latency, from a pair at the tile inputs to its score at the outputs,
is ``TILE_LATENCY`` cycles of ``egid_pkg``, at most 15.

Pass-through bus
----------------

``pass_out`` is ``pass_in`` delayed by two cycles. It has no reset.

Floorplan
---------

The plan's estimate was a tile of about 26,000 cells and 3,300 um2. With
``NUM_TREES`` at 16, its upper bound, the synthesized tile has 20,636 cells and
3,267 um2, or 3,597 um2 with every flip-flop counted as its scan flop (run
``tile_first_synthesis``). The tile stays about 21% under the cell estimate,
and the outline below comes from the synthesized area.

The die is a rectangle with two rows of four tiles, north and south of a
central spine. The spine holds the memories, the feeders, the configuration
decoder, the scheduler, the argmax and the pass-through stages. Every tile
faces the spine with its pins. The streams and ``pass_in`` enter on the west
edge, and the candidates and ``pass_out`` leave on the east edge.

Tile outline
~~~~~~~~~~~~

=====================  ==============================  ====================================
item                   value                           from
=====================  ==============================  ====================================
cell area              3,597 um2                       synthesis, scan flops counted
utilization            58%                             starting target
area needed            6,202 um2                       3,597 / 0.58
core                   83.052 x 75.06 um               aspect 0.9, whole sites and row
                                                       pairs
outline                85.212 x 77.22 um               core plus a 1.08 um margin
pins                   190, on M5                      55 um of the pin edge at 0.288 um,
                                                       ``clk`` at the middle
orientation            north row R0, south row MX      pin edge toward the spine
=====================  ==============================  ====================================

At RTL freeze the core is sized again from the synthesized cell area at 58%,
counting every flip-flop as its scan flop. Inside a tile the input registers
sit at the pin edge, the feature pipeline runs along the centre line away from
it, and the feature registers form a central column of bit-ordered slices. The
trees fill both halves, and the score registers sit in slices next to the
output pins.

Die
~~~

The edge bands are 15 um wide and lie outside the tile columns, so the spine
under each tile column is free for that column's macros. The bands hold cells
only where they meet the spine.

==========  ===========================================================  ==========
size        sum                                                          value
==========  ===========================================================  ==========
width       15.024 + 14.982 (edge bands) + 4 x 85.212 (tiles) + 3 x      376.866 um
            2.004 (channels)
height      2 x 77.22 (tiles) + 48.06 (spine)                            202.5 um
==========  ===========================================================  ==========

The channels between the tiles of a row are 2.004 um wide, which with the
tiles' own margins puts 4.2 um between tile cores, well under the 10 um limit. They
hold no cells and carry only power straps.

Spine height
~~~~~~~~~~~~

Three needs bound the height of the spine, and the long horizontal buses
decide it.

=============================================  ====================================  ========
need                                           basis                                 height
=============================================  ====================================  ========
tallest macro with rows above and below        33.6 um (``u_cluster_buf``) plus at   44.4 um
                                               least 20 rows (5.4 um) on each side
                                               for the tile-facing registers and
                                               repeaters
west pins                                      408 pins, alternating on M4 and M6,   39.2 um
                                               three tracks apart
long buses across the middle of the spine      about 480 nets on M6 at 64 nm pitch   48 um
                                               (pass-through 256, track write bus
                                               80, cluster broadcast 70, load bus
                                               40, argmax and control 30), 64% of
                                               the 750 tracks
=============================================  ====================================  ========

M6 carries these buses because the macros block M1 to M4. At 48 um the spine
has 376.9 x 48.06 = 18,100 um2, of which the macros take 2,500 um2. The
top's own cells, 8,245 at synthesis against the plan's 15,000 and about 2,800
um2 once placed with scan, hold and port buffers (run ``egid_first_placement``), so the spine is sized by its macros, pins and buses rather than
by its cells.

======  ==========================================================  =====
edge    ports                                                       pins
======  ==========================================================  =====
west    both streams (132), ``pass_in`` (256), ``scan_in`` (16),    408
        ``clk``, ``rst_n``, ``scan_en``, ``test_mode`` (4)
east    candidates (66), ``pass_out`` (256), ``scan_out`` (16)      338
======  ==========================================================  =====

The stream and pass-through pins use M4 and M6 on the spine's stretch of the
west and east edges.

Memories
~~~~~~~~

=========================  ======================  ===============  ==================
instance                   macro                   size (um)        place
=========================  ======================  ===============  ==================
``u_track_bank_0`` .. _7   ``fakeregfile_64x64``   8.36 x 28.0      bank k in column
                                                                    k mod 4
``u_cluster_buf``          ``fakeregfile_128x64``  8.36 x 33.6      column 0
``u_tree_mem``             ``fakeram7_128x64``     16.72 x 21.6     column 1
=========================  ======================  ===============  ==================

Each macro has its signal pins on M4 along one vertical edge, so it is placed
in R0 (pins west) or MY (pins east). Every macro keeps at least 14 um of
standard-cell rows on its pin side, because shorter rows beside a macro get no
tap cells, and its inputs need about 50 ps of hold buffering at every corner.

Each macro sits behind a wrapper (``egid_track_bank``, ``egid_cluster_buf``
and ``egid_tree_mem``). From release 1.5 each wrapper also takes
``test_mode`` and puts one clock gate (``egid_icg``) in front of each clock
pin of its macro. That makes two gates in each of the eight banks and in
the cluster buffer, and one in the tree memory, 19 in all:

====================  =========  ===============  ====================================
wrapper               macro pin  gate             enable
====================  =========  ===============  ====================================
``egid_track_bank``   ``rclk``   ``u_read_icg``   read enable (``ren_in``)
``egid_track_bank``   ``wclk``   ``u_write_icg``  write enable (``wen_in``)
``egid_cluster_buf``  ``rclk``   ``u_read_icg``   read enable (``ren_in``)
``egid_cluster_buf``  ``wclk``   ``u_write_icg``  write enable (``wen_in``)
``egid_tree_mem``     ``clk``    ``u_icg``        chip enable, write or read
                                                  (``ce_in``)
====================  =========  ===============  ====================================

Each gate's enable is the net that drives its macro's own enable pin, which
already meets the macro's setup at the same edge. ``test_mode`` holds every
gate open, as it does the tile's gates, and the top wires it to all ten
wrappers. No register is added, so the scan chains keep their lengths.

The function at the ports is that of release 1.4. A register file holds its
read word while ``ren_in`` is low and writes nothing while ``wen_in`` is
low, and the tree memory does nothing at an edge while ``ce_in`` is low, so
a clock stopped in those cycles changes no port. The gates are therefore
invisible at the ports, and the top's bench cannot tell a gate stuck open,
or a test enable tied low, from a working one (egid design review, row 37). A
checker, ``eco/gated/clock_gate_check.sv``, is bound into the wrappers and
the macros for that reason. At every edge it checks that each macro clock
pin pulses once when the gate's latch took its enable or ``test_mode``
high, and stays low otherwise.

Spine zones
~~~~~~~~~~~

Each column's stretch of spine lies under tiles k and k + 4, so banks k and
k + 4 sit next to the tiles they feed.

============  ==========  ==================================  ===============================  =================================
zone          x (um)      macros                              macro width + 14 um rows         other contents
============  ==========  ==================================  ===============================  =================================
west band     0 to 15.0   none                                                                 west pins, synchronizer, ready
                                                                                               registers, pass-through stage 1
column 0      15 to 102   ``u_cluster_buf``, banks 0 and 4    25.1 + 42 = 67.1 of 87.2         stream feeders, configuration
                                                                                               decoder, scheduler
column 1      102 to 189  ``u_tree_mem``, banks 1 and 5       33.4 + 42 = 75.4 of 87.2         load sequencer, middle of the
                                                                                               load bus, reset root
column 2      189 to 276  banks 2 and 6                       16.7 + 28 = 44.7 of 87.2         argmax halves
column 3      276 to 362  banks 3 and 7                       16.7 + 28 = 44.7 of 87.2         argmax final stage, running best,
                                                                                               candidate registers
east band     362 to 377  none                                                                 east pins, pass-through stage 2
============  ==========  ==================================  ===============================  =================================

Every column also holds its bank read registers, the registers that drive its
two tiles, the first argmax stage for its two tiles, a reset leaf and a
broadcast repeater stage, in the rows above and below its macros. The 256
flops of each pass-through stage are placed by script in bit order matching
the pin order, inside their band, and the bus between the two bands runs on M6
with repeaters.

Tiles route on M1 to M6. The top routes signals up to M7 and uses M8 and M9
for power.

Clocking
--------

``clk`` is the only clock, at 960 ps in the functional mode and 5.0 ns in scan
shift. The setup uncertainty is 29 ps and the hold uncertainty 8 ps.

The clock enters at the west edge at the spine's mid-height. A trunk with no
loads carries it to the middle of the spine (x = 188.4 um), and from there
branches of equal delay run to a tap in each column and in each edge band, and
to each tile's ``clk`` pin. Trunk and branches are buffered every 120 um and
routed at twice the width and spacing. A trunk from west to east would instead
put the west port registers about 80 ps ahead of the mean arrival.

The plan estimated the insertion delay at about 220 ps from about 50 ps for
100 um of repeated wire. The routed die measures 365 ps at SS and 227 ps at FF,
the mean over all registers (run ``clock_insertion``). Every register waits
for the tiles farthest from the pin. Their ``clk`` pins lie about 330 um from
it and see the edge after about 220 ps in five buffers (113 ps of it up to the
hub), and the tile's own tree adds 165 ps in five levels behind the pin. The
plan's figure left the tile's tree out. Past the hub the two branches of a
path between a top register and a tile register share nothing, so 5% of
on-chip variation on each costs such a path about 25 ps of slack.

==========  ========  ======================
tap         x (um)    from x = 188.4 um (um)
==========  ========  ======================
west band   7.5       180.9
column 0    57.6      130.8
column 1    144.8     43.6
column 2    232.1     43.7
column 3    319.3     130.9
east band   369.4     181.0
==========  ========  ======================

The taps arrive within 20 ps of one another, which keeps every port register
well within the 30 ps of the mean arrival that the sign-off clocks check
allows at ASAP7. Each
tile's ``clk`` pin sits at the middle of its pin edge and is fed by its own
branch, shorter than the branch to the column's spine registers by the tile's
insertion delay, so that the tile's registers see the edge together with the
spine's. Where that delay exceeds the column's local tree, the tile's branch
leaves before the tap. Both clock pins of a register file take ``clk``,
from release 1.5 through a clock gate each (see `Memory clock gates`_). Flat
timing over both levels checks the result at SS and FF, and the project's
clock latency and skew script reports each tap and each tile.

The 13 flops that release 1.1 adds take their clock from leaf buffers of the
top's own register tree, chosen so that their latency matches that of the
candidate registers. They never hang on a tile's branch. Tile 3's branch
passes near the candidate logic and arrives about 145 ps before the top's
registers, because the tile's own tree follows it.

Memory clock gates
~~~~~~~~~~~~~~~~~~

Up to release 1.4 the clock pins of each memory hang on a leaf buffer of
their own (``clock_memory_u_track_bank_0`` and so on), which drives that
memory's pins alone from a stage of its column's tree. From release 1.5 the
memory's gates stand in that buffer's place. Each gate's clock input is on
the stage above, its gated clock drives the macro pin, its enable takes the
port's enable net and its test enable the nearest ``test_mode`` net. The
ten leaf buffers are removed. A gate that simply followed its leaf buffer
would delay the macro's clock by 20 to 30 ps at SS, and the memories'
inputs, which were hold-buffered in release 1.2 and end near the repair
margin, would fail hold at FF (egid design review, row 36).

Each gate is therefore sized so that its macro pin keeps its 1.4 clock
arrival within 3 ps at SS and at FF, taken midway between the early and the
late arrival. The stage above also drives leaf buffers of the register
tree. Their arrival is held to 5 ps, the window of the drop-in check at the
port registers, and the registers behind them are timed again by sign-off.
The kit's clock gates have clock pins of 2.13 fF, or 5.75 fF for the DC
cells, against the 1.16 to 2.26 fF of the leaf buffer that they replace,
and a register file has two gates where it had one buffer. A stage above
therefore carries two to five times its former load toward the memory, and
holding the macro pins alone moved up to 1,585 other registers by 4 to
16 ps in a first layout (egid design review, row 41). The gates and the
driver of their stage are sized together. A gate may take any of the kit's
ICG cells in LVT, SLVT or RVT. The driver may take another flavour of its
cell, or any of BUFx10 to BUFx24 in its place, keeping its origin, where
fillers stand beside it. Sizing runs on wires estimated after placement and
again on the routed wires, the second time only among cells of the same
footprint and pins, so that the routes stay.

Each gate stands on the free sites nearest its macro pin, 1.8 to 6.1 um
from it, where fillers stood. In shift and capture ``test_mode`` is high, so
every gate passes the clock and the memories are clocked in every cycle, as
in 1.4.

The table gives each stage above the gates, with its driver's cell and the
largest change of arrival from 1.4 at its macro pins and at its other
sinks, midway between early and late (run ``gated_eco_1_5``).

======================  ======================================  =====  ============  ============  ===========  ============
memories                stage driver                            other  cell in 1.4   cell in 1.5   macro pins,  other sinks,
                                                                sinks                              SS, FF (ps)  SS, FF (ps)
======================  ======================================  =====  ============  ============  ===========  ============
``u_cluster_buf``       ``clkbuf_1_3__f_clock_column_0_2_net``  4      BUFx12f, RVT  BUFx10, LVT   -0.9, +0.6   -1.7, +0.9
bank 0                  ``clkbuf_1_0__f_clock_column_0_2_net``  3      BUFx10, RVT   BUFx10, LVT   +1.9, -0.6   -5.7, +1.1
bank 4                  ``clkbuf_1_2__f_clock_column_0_2_net``  2      BUFx16f, RVT  BUFx12f, RVT  -0.6, -1.6   -1.2, -1.7
bank 1                  ``clkbuf_1_1__f_clock_column_1_1_net``  11     BUFx24, RVT   BUFx10, LVT   -1.8, -1.9   -2.5, -2.2
bank 5, ``u_tree_mem``  ``clkbuf_1_2__f_clock_column_1_1_net``  10     BUFx24, RVT   BUFx12, LVT   -1.2, -0.3   +1.9, +2.2
bank 2                  ``clkbuf_1_2__f_clock_column_2_1_net``  14     BUFx16f, RVT  BUFx12f, RVT  +1.5, +0.7   +3.8, +1.1
bank 6                  ``clkbuf_1_3__f_clock_column_2_1_net``  6      BUFx10, RVT   BUFx16f, RVT  +0.9, -1.1   -0.7, +1.9
banks 3 and 7           ``clkbuf_1_3__f_clock_column_3_2_net``  4      BUFx12f, RVT  BUFx12, SLVT  +2.5, +2.0   -1.6, +4.5
======================  ======================================  =====  ============  ============  ===========  ============

Every macro pin keeps its arrival within 2.5 ps. Of the 54 other sinks, 52
stay within 5 ps. The two others are leaf buffers of the stage above bank 0
(``clkbuf_leaf_1_clock_column_0_2_net`` and
``clkbuf_leaf_2_clock_column_0_2_net``), which arrive 5.6 and 5.7 ps
earlier at SS than in 1.4. That stage's driver stands between hold
buffers and cannot take a stronger cell, so it changes flavour only. The
gates took ICGx4 and ICGx5 in SLVT, ICGx4DC and ICGx5p33DC in LVT and
ICGx8DC in RVT. On the layout tool's timing the worst hold into a memory
input at FF moves from +7.7 to +6.5 ps (bank 0's address and data), and the
enables reach their gates with at least +67.9 ps of setup at SS and
+118.0 ps of hold at FF (run ``gated_eco_1_5``). The removed and resized
drivers stand in ``signoff/egid_x28_gated_changed_drivers.txt``, which the
ECO writes and ``make egid_x28_gated-drivers-check`` holds to its record.

Port budgets
~~~~~~~~~~~~

A port budget is the part of the cycle spent outside the partition, counted
from the mean clock arrival at its registers. The inside share is
960 - 29 - budget. The top's port paths need a clock-to-output of about 70 ps
or a setup of 30 to 50 ps (scan flop, LVT, SS), plus up to 60 um of wire and a
buffer, about 120 ps in all. The ready registers also decode the offered word
(about 100 ps more), because a load command must take ``clu_ready`` low in the
next cycle.

====================  ==========  ============  =====================================
top ports             budget      inside share  register
====================  ==========  ============  =====================================
stream inputs         380 ps      551 ps        feeder and ready registers, west band
ready outputs         380 ps      551 ps        ready registers, west band
candidate outputs     430 ps      501 ps        candidate registers, east of column 3
``pass_in``           480 ps      451 ps        stage 1, west band
``pass_out``          480 ps      451 ps        stage 2, east band
====================  ==========  ============  =====================================

The minimum delay is 0 ps at every top port, since the neighbors give no hold
figure.

Every tile input goes straight to a register and every tile output comes
straight from one, so the tile's side of a path across its boundary is short,
and most of the 931 ps left after uncertainty belongs to the top. The tile's
input and output delays are both 600 ps, with a minimum of 0 ps.

=============================  ==============================================  ===================================
path                           top's side (600 ps)                             tile's side (331 ps)
=============================  ==============================================  ===================================
spine register to tile input   clock-to-output 70, up to 90 um of wire and     wire under 10 um, setup 45: about
                               the broadcast fan-out 80 to 130: about 150 to   60 ps
                               200 ps
tile output to first argmax    wire up to 50 um 25, compare of valid, score    clock-to-output 70, output buffer
stage                          and index with select 200, setup 45: about      20: about 90 ps
                               270 ps
=============================  ==============================================  ===================================

The tile keeps more than three times what its side needs, which covers its
own skew around the mean arrival and the derates, and the top keeps twice what
its longest side needs. The tile keeps its 600 ps budgets in scan shift, scan ports
included. The top's scan ports get 2.5 ns in and out, half the 5.0 ns shift
period. ``scan_en`` and ``test_mode`` are constant in each timing mode.

Reset distribution
~~~~~~~~~~~~~~~~~~

``rst_n`` reaches the last register five stages after the pin. The ready
registers are cleared from the synchronizer output, a cycle before any column
leaf asserts, and are released by a copy of the last stage kept in the west
band. The edges at the ports are in egid interface, section Reset.

=======  ==============================  =============  ===============================================
stage    register                        place          drives
=======  ==============================  =============  ===============================================
1, 2     synchronizer (``egid_sync``)    west band      reset root, ready registers
3        reset root                      middle of      four column leaves, the ready release copy
                                         the spine
4        column leaf                     each column    the column's top logic, ``rst_n`` of tiles k
                                                        and k + 4
5        tile reset register             each tile      the tile's logic
=======  ==============================  =============  ===============================================

Each stage has a full cycle for its wire and buffer tree, since the root lies
at most about 185 um from the synchronizer and each leaf at most 125 um from
the root.

Power
-----

Each tile carries its own grid: M1 and M2 rails on the rows, M5 and M6 straps,
and its supply pins on M6 across the whole tile. The top has a mesh on M8 and
M9, which drops through M7 onto the tiles' M6 pins. In the spine, M1 and M2
rails and M5 straps connect the rows and the macros' M4 supply stripes, with
via stacks up to M8.

The static IR limit of 3% is shared between the levels, because the drop
inside a tile adds to the drop of the top's mesh at that tile's pins.

=======  =======  ============
level    share    at 0.63 V
=======  =======  ============
tile     0.5%     3.2 mV
top      2.5%     15.8 mV
sum      3.0%     18.9 mV
=======  =======  ============

The top takes the larger share because it carries every tile's current, and
because the ten macros put 32 mW, about 51 mA, into the 0.0175 mm2 spine
(1.8 W/mm2). The top's drop is computed with source points over the spine in
every column.

===========================  =====  ==========  =====
macro                        count  each        total
===========================  =====  ==========  =====
``fakeregfile_64x64``        8      3 mW        24 mW
``fakeregfile_128x64``       1      4 mW        4 mW
``fakeram7_128x64``          1      4 mW        4 mW
===========================  =====  ==========  =====

The sign-off drop analysis adds these figures to the power that each macro's
typical Liberty view gives on the workload, which comes almost whole from
1.345 pJ for every edge at each clock pin: 5.74 mW for each
``fakeregfile_64x64``, 5.73 mW for ``fakeregfile_128x64`` and 2.93 mW for
``fakeram7_128x64``. The drop is therefore computed with 86.6 mW in the ten
macros, 2.7 times the 32 mW above, and meets its share with that load.

The node and setting registers of a tile change only during a load, so their
clocks are gated by load word and stay still while pairs flow. Clock gates are
ICG cells behind ``egid_icg``.

From release 1.5 the memories' clocks are gated as well. At 891 ps each
memory clock pin draws 3.02 mW from its 1.345 pJ an edge, and in 1.4 all 19
pins toggle in every cycle, 57.4 mW, whether their port is used or not.
Sign-off reads the 1.4 top at 220.35 mW on the workload run (run
``signoff_record_1_4``): 110.37 mW in the eight tiles, 93.19 mW in the ten
memories and 16.79 mW in the top's own cells (run ``grade_power``). Of the
memories' part, 34.54 mW is the access power that the limits assume
(``power.macro_mw``, a fixed figure for each memory), and almost all of the
rest is clock-pin energy. In a 468-cycle event each port is used in at most
these cycles:

===========================  ====  ======================================
clock pin                    pins  cycles in use, of 468
===========================  ====  ======================================
bank write clock             8     16
bank read clock              8     384
cluster buffer write clock   1     one for each cluster word
cluster buffer read clock    1     384
tree memory clock            1     only during a load
===========================  ====  ======================================

Gating each pin by its own port's enable saves at least 33.6 mW with every
read port taken at its largest use. The estimate for the 1.5 top is
therefore about 186.7 mW on the workload run, against 220.35 mW for 1.4.
It rests on the memories' typical Liberty view, like every figure of their
power. The goal is at most 190 mW (``power_mw`` in
``signoff/egid_x28_gated.limits.toml``), 13.8% below 1.4, with the tile,
the workload, the bench and the function unchanged.

The figure depends on the run that gives the activity. With back-to-back
full events the read ports are in use in every cycle, and the gating saves
only about 29 mW, which would leave the top above 190 mW. The power of 1.5
is therefore taken from the same run as the 220.35 mW of 1.4, the
workload run of the top's bench with one event every 468 cycles (the design
review, row 38), and sign-off's power check measures it there against the
goal. It reads 170.89 mW (run ``power_1_5``): in that run the read ports
are enabled in 28% of the cycles, not the 82% that the estimate takes, and
the memories' Liberty power falls from 58.65 to 9.45 mW.

Cells are LVT by default. SLVT is used only on paths that need it and for at
most 35% of the cells at each level, and RVT where slack allows, to save
leakage. A project script checks the SLVT share of each level.

Test
----

Every register is a scan flop. No ASAP7 scan flop has an asynchronous reset,
so the reset is synchronous throughout. The memories are not in the chains.
Shift runs at 200 MHz with ``scan_en`` and ``test_mode`` high. Capture runs at
the shift clock with ``scan_en`` low and ``test_mode`` high, so the functional
mode's timing covers its paths. ``test_mode`` drives the test enable of every
clock gate, and ``scan_en`` reaches every scan flop through a buffer tree.

Each tile has two chains and the top has sixteen. Top chain k begins at
``scan_in[k]`` with a segment of top registers, continues through chain
k mod 2 of tile k div 2, and ends at ``scan_out[k]``. The two chains of a tile
differ in length by at most one flop, and the top's segments are sized so that
the sixteen chains do too. Release 1.1 stitches one of its 13 new flops into
each of the 13 shortest top chains, so the sixteen chains still differ by at
most one flop: 2,474 or 2,475 flops, against 2,473 or 2,474 in 1.0. The new
flop goes at the end of its chain, after the tile and ahead of the
``scan_out`` port's buffer, and drives it through a buffer of its own. That
net carries scan data alone and runs to the east edge past the candidate
logic, so no 1.0 functional net grows, whereas a place inside a top segment
would have drawn up to 200 um of wire from far 1.0 registers. Each scan flop
passes its bit on inverted, so a chain that gains a flop also changes its
inversion. The scan shift simulation and the hand-off scan files take every
chain's length and inversion from the ECO netlist.

====  ==========================  ==========================
tile  top chain through chain 0   top chain through chain 1
====  ==========================  ==========================
0     0                           1
1     2                           3
2     4                           5
3     6                           7
4     8                           9
5     10                          11
6     12                          13
7     14                          15
====  ==========================  ==========================

ASAP7 scan flops have only an inverted output, so each flop inverts the bit it
passes on. A bit shifted through a chain of n flops leaves inverted when n is
odd, and the scan shift simulation expects that for every chain.

RTL freeze
----------

The RTL is frozen at commit ``6e82597`` ("Hold ready low through short reset
pulses, and add the top testbench"), the last change under ``rtl/`` and
``macros/``. Both levels were routed and signed off from it. After the freeze
an RTL change needs a reason from a sign-off report, a review finding or a
failing test, and is then made as an ECO (a patch under ``eco/`` applied to a
copy, with its own sign-off configuration), so that the frozen design still
rebuilds. At the freeze the tile's outline is 85.212 x 77.22 um and the top's
die 376.866 x 202.5 um.

Release 1.1 is such an ECO. The 1.0 RTL, scripts and layouts stay buildable as
they are, and ``eco/`` holds the change as patches to the RTL, the reference
model and the testbench, which make applies to a copy in the build folder. The
floor is estimated at about 80 cells in the top: 13 scan flops, the decode of
load address 99, a 12-bit signed compare and the gating of ``match``, track
index and score. The compare sits in front of the candidate register, on a path
that starts at the running-best registers, and the change adds no port, clock
or timing exception.

The ECO works on the routed 1.0 top database with every 1.0 cell fixed. The
released spine rows hold a filler in every free site, so the ECO first removes
the fillers in a window around the candidate registers in column 3 and places
the new cells there. It then clocks and stitches the new flops as described in
`Clocking`_ and `Test`_, repairs timing, routes incrementally, fills the rows
again and writes the GDS. The ECO has its own sign-off configuration, with
the same locked limits as the top. It holds the ports, pins, pin order,
outline and the placement of every 1.0 cell to the routed 1.0 top. Sign-off
leaves fillers out of that rule, so the fillers that the ECO removed, 1,259 in
a window of 36 x 12 um, are listed with the reason in a file beside the
configuration that make holds to the ECO's own record. Repair may size or
buffer only the ECO's own cells and nets. The tiles are not touched and keep
their 1.0 views and sign-off.

The ECO came to 105 cells against the estimate of about 80: the floor unit
synthesizes to 86 (13 flops, 20 gates on the pair fields and 53 for the
decode and the compare), each of the 13 chains it joins has a buffer, and
repair added 6.

Grade
-----

Release 1.2 adds a faster grade of the same scorer, at 28 times the bunch
clock: 1.122 GHz, a period of 891 ps at the same SS corner (0.63 V, 100 C),
with hold met at FF. It carries the release 1.1 function, score floor
included, in the same number of cycles. The grade is built as two levels of
its own, ``egid_tile_x28`` and ``egid_x28``, whose modules are still
``egid_tile`` and ``egid``. The clock is still ``clk``, the modes are still
``func`` and ``shift``, and every port keeps its name, width and pin. Both
levels keep the 1.1 outlines (85.212 x 77.22 um and 376.866 x 202.5 um),
pins and pin order, so the grade is a drop-in replacement for release 1.1
(egid integration, section Release 1.2). The 960 ps releases stay buildable
and signed off beside it.

The tile is synthesized from ``rtl/`` and the top from the patched copy
that make writes from ``eco/``, each whole at 891 ps rather than as an ECO.
The settings in ``flow/egid_tile_x28/`` and ``flow/egid_x28/`` source those
of 1.x and change only the clock, the libraries, the tile's core (fixed at
the 1.1 size), the top's chain lengths, its power grid and its global
routing: the top's detailed routing starts only from global routes without
overflow, and M6 keeps a tenth of its tracks in reserve instead of a
quarter.
Make holds the rebuilt 1.0 and 1.1 routed DEFs to those of their releases,
because the grade shares their stage scripts.

Every target of this specification holds at 891 ps in the same units. The
grade's limits (``signoff/egid_tile_x28.limits.toml`` and
``signoff/egid_x28.limits.toml``) are those of 1.x with the new period and
the memories' assumed power scaled to the clock (see `Power grid`_).

Clock and budgets at 891 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``clk`` runs at 891 ps in the functional mode and at 5.0 ns in scan shift,
with 29 ps of setup and 8 ps of hold uncertainty in both. The port budgets
stay in picoseconds, since the neighbours' own paths do not get shorter with
this block's clock. Each inside share, 891 - 29 - budget, therefore shrinks
by the 69 ps of the shorter period. The needs are those of `Port budgets`_:
about 120 ps for a port register with its wire and buffer, and about 100 ps
more at the ready registers, which decode the offered word.

====================  ========  ============  ============  =======  =============
top ports             budget    inside share  inside share  needs    spare at
                                at 960 ps     at 891 ps              891 ps
====================  ========  ============  ============  =======  =============
stream inputs         380 ps    551 ps        482 ps        120 ps   362 ps
ready outputs         380 ps    551 ps        482 ps        220 ps   262 ps
candidate outputs     430 ps    501 ps        432 ps        120 ps   312 ps
``pass_in``           480 ps    451 ps        382 ps        120 ps   262 ps
``pass_out``          480 ps    451 ps        382 ps        120 ps   262 ps
====================  ========  ============  ============  =======  =============

The scan ports keep their budgets: 480 ps in and 100 ps out in the
functional mode, and 2.5 ns each in shift.

Across the tile boundary the tile keeps its 331 ps side of every path, since
its inputs go straight to registers and its outputs come straight from them,
and the top gives up the 69 ps. The tile's input and output delays are
therefore 531 ps in both modes, with a minimum of 0 ps.

=============================  =============================  ==============================
path                           top's side (531 ps)            tile's side (331 ps)
=============================  =============================  ==============================
spine register to tile input   needs 150 to 200 ps, keeps     needs about 60 ps
                               331 to 381 ps
tile output to first argmax    needs about 270 ps, keeps      needs about 90 ps
stage                          261 ps
=============================  =============================  ==============================

The top still keeps about twice what its longest side needs, and the tile
more than three times.

The grade tile's own clock tree has four levels and 247 buffers, against
five levels and 331 buffers in 1.0, and its insertion delay is 163.6 ps at
SS and 98.8 ps at FF, against 165.0 and 100.0 ps (run
``tile_x28_first_placement``). The top's tree is built as in 1.x and reads
each tile's insertion delay from the grade tile's timing view. The chip sees
the clock as it saw 1.1's: the mean arrival at the port registers must stay
within 5 ps of 363.6, 275.1 and 224.7 ps at SS, TT and FF, and the output
hold slack at FF must be at least +47.5 ps. A change of the trees that would
move the arrival is balanced on the common trunk ahead of the hub, which
costs no on-chip variation.

Two steps of the grade's own finish the top's tree. On the global routes,
after the 1.x trim of each branch's last buffer, every buffer of a branch
that is still off the branches' mean is sized, the chain's from BUFx8 up,
since the routed branches run longer than the tree stage's estimate, the
more so the farther from the hub. On the routed and extracted wires, the
padding buffer in front of the taps' hub, which every tap's registers and
none of the tiles' share, takes the size that brings the top's registers'
mean arrival at SS nearest 1.1's 363.6 ps; only that buffer and its two
nets change (run ``egid_x28_clock_edges``).

Threshold voltages
~~~~~~~~~~~~~~~~~~

Timed at 891 ps, the 1.1 tile misses setup at sign-off by 30.9 ps, on the
Newton step of the 1/pT unit, while the top's own paths keep +41.3 ps
(egid design review, row 22). The tile's recovery therefore comes from its
own cells. The grade maps with the LVT, SLVT and RVT libraries from its first
synthesis on, at both levels, and reads them in that order. Synthesis and
repair choose each cell's flavour by slack and area, and the scan swap gives
every flip-flop the scan twin of its own flavour. The clock trees, the
buffer trees of ``scan_en`` and ``test_mode`` and the tap cells are built
from the LVT cells that the 1.x settings name.

RVT takes the place of LVT where slack allows, and in the grade tile that is
most of the logic and 4,383 of its 4,525 flip-flops. SLVT is used only where
timing needs it, for at most 35% of the cells at each level. This is a
project target, not a sign-off limit, and the final layout check of each
level holds it (``max_slvt_share``).

===================  ========  ========  ======  ============
grade tile           LVT       RVT       SLVT    SLVT share
===================  ========  ========  ======  ============
synthesis            1,389     20,012    633     2.9%
first placement      3,423     20,736    912     3.6%
finished layout      3,640     21,548    956     3.7%
===================  ========  ========  ======  ============

The synthesis row counts a tie cell (LVT) that the layout counts leave out.

Power grid
~~~~~~~~~~

The tile keeps the 1.x grid, whose M6 straps are its supply pins. The top's
grid is that of 1.x with more metal where the drop arises, set in
``flow/egid_x28/grid.tcl``:

===========================  ===============================  ===============================
straps                       1.x                              grade
===========================  ===============================  ===============================
M9, the supply pins          1.2 um wide, 1.2 um apart,       unchanged
                             5.4 um pitch
M8 mesh                      1.2 um wide, 1.2 um apart,       1.6 um wide, 1.1 um apart,
                             5.4 um pitch                     5.4 um pitch
M7 over the tiles            0.544 um wide, every 5.4 um      0.544 um wide, every 2.7 um
M5 in the spine              0.12 um wide, every 5.4 um       unchanged
M5 over the memories         every 1.08 um from 0.27 um,      every 1.08 um from 0.81 um,
                             stacks of 8 rows of cuts to M8   stacks of 4 rows of cuts to M8
===========================  ===============================  ===============================

The M9 straps are held by the frozen pins, so they cannot widen. The wider M8
straps have a quarter less resistance along the spine, and the M7 straps at
half the pitch give each tile's M6 pins twice as many connections to the
mesh.

At the die's edges the grade reaches out with 1.1's wires only, so that its
abstract shows the chip the supply shapes of 1.1: the M7 straps that 1.1
lacks end 0.5 um short of the north and south edges, and each M8 strap ends
0.5 um short of the west and east edges, where a stub of 1.1's width on
1.1's centre line runs on to the edge.

The memories' stacks have half the cuts of 1.x. Their M6 pads line up under
each M8 strap into walls across the memory, and M6 is the only layer on
which the spine's buses cross a memory, because the memories block M1 to
M4. With eight rows the walls took about a quarter of those tracks and the
first global routes overflowed there. The first strap stands 0.81 um from
the memory's west edge, so that no stack stands at either pin edge. For
the same reason the top's global routes keep a tenth of the M6 tracks for
the detailed router instead of a quarter, since M6 holds no cell pins
(run ``egid_x28_route``).

The drop limits stay at 0.5% in a tile and 2.5% in the top. The memories'
assumed power is spent per access, so it scales with the clock: 3.24 mW for
each ``fakeregfile_64x64`` and 4.31 mW for each 128x64 macro, 34.5 mW in all
against 32 mW. Release 1.1's top drop of 2.29%, scaled by 28/26, would be
about 2.47%. The top's drop is therefore computed on the placed top before
routing (``scripts/placed_drop.tcl``), so that the grid can still change,
and the sign-off drop analysis judges the routed top.

Latency
~~~~~~~

The grade keeps the 1.1 latencies in cycles: a tile latency of 12 cycles
(limit 15), an event latency of 404 cycles for a full event (limit 410) and
a full event every 384 cycles. In time, a full event's latency falls from
388 ns to 360 ns.

One change was held open. If the tile's first placement at 891 ps had left
the Newton step failing after repair with the SLVT share at its limit, the
step would have been split into two stages, as an RTL patch applied to a
copy. The tile latency would then have become 13 cycles and a full event's
latency 405, and the top's chains would have gained registers. The first
placement met timing with no failing endpoint and 3.6% SLVT, and the two
stages of the Newton step kept +35.6 and +30.1 ps (run
``tile_x28_first_placement``). The step is not split, and the grade's RTL
is that of 1.1.

Spares
------

Release 1.3 adds groups of spare cells to both levels of the grade. Once
the chip's base layers are released, a change of function or timing costs
a full mask set unless it can be made in metal alone, with cells already
standing in the base. Spares are the one class of cells that serve no
function of the base. They are kept for metal-only changes and are the only
exception to the rule that every cell serves the function.

The levels are ``egid_tile_x28_spares`` and ``egid_x28_spares``, with the
grade's modules, ports and limits. A placement-only ECO on each routed 1.2
layout (``flow/egid_tile_x28_spares/``) removes the fillers where a group
goes, places the group on their sites, ties and clocks it, routes its nets,
fills again and writes the spare inventory (``build/LEVEL/spares.txt``).
No 1.2 cell moves or changes.

Spare group
~~~~~~~~~~~

A metal-only change of this design is most likely to touch a compare or a
decode (the score floor's compare, the tie rule of the best track, the
decode of a load address), a select in a field or a feature path, one or
two register bits, a slow or long net, or a hold miss. A group holds cells
for each of these, all LVT (``_ASAP7_75t_L``) so that a patched path keeps
the timing of the paths around it.

==========  ============  =====  ===========  ================================
name        cell          count  inputs tied  change
==========  ============  =====  ===========  ================================
``nand2``   ``NAND2x1``   2      high         compare or decode
``nor2``    ``NOR2x1``    2      low
``aoi21``   ``AOI21x1``   1      low
``oai21``   ``OAI21x1``   1      high
``xor2``    ``XOR2x2``    1      low
``xnor2``   ``XNOR2x2``   1      high
``inv``     ``INVx2``     2      low
``ao22``    ``AO22x1``    1      low          select in a field or feature
``aoi22``   ``AOI22x1``   1      high         path
``flop``    ``SDFHx1``    2      low          one or two added register bits
``buf``     ``BUFx4``     1      low          slow or long net
``hold``    ``BUFx2``     1      low          hold miss
``tielo``   ``TIELOx1``   1                   the group's constant 0
``tiehi``   ``TIEHIx1``   1                   the group's constant 1
==========  ============  =====  ===========  ================================

The XOR and XNOR gates have drive 2 because in this kit they are narrower
than those of drive 1. The hold buffer is the cell that the flow's hold
repair uses, since the kit's delay cells (``HB*xp67``) are kept from the
flow for their dense pins. A group has 18 cells in 157 sites, 8.48 um of
row or 2.29 um2.

The inputs of the gates and buffers are tied as the table gives, 17 low
and 13 high, so that each tie cell takes about half of them. The
flip-flops' D, SI and SE pins are tied low, which holds scan enable
inactive. The tie nets are ``spare_gNN_tie_low`` and
``spare_gNN_tie_high``, and every output is open. Each spare is named
``spare_gNN_NAME_K`` (group NN, copy K), is placed FIRM and is marked
dont_touch, as its tie nets are, so that no repair uses or removes it.

Spare flip-flops
~~~~~~~~~~~~~~~~

A spare flip-flop needs a clock, since sign-off fails an unclocked
register and a bit made from it later needs the clock of its neighbours.
It hangs on a leaf of its level's own ungated register tree, a net that a
buffer drives, that reaches register clock pins only and that is reached
from ``clk`` through buffers only. This rules out the tiles' branches at
the top, which reach the tile pins 99 to 164 ps ahead of the top's
registers, and in the tile the 96 load-word clock gates, which tick only
on a load and clock 2,816 of the 4,525 registers (egid design review,
row 27).

A group serves the registers within 20 um of its centre that lie nearer
to it than to any other group. A spare flip-flop takes the leaf with the
nearest buffer among those whose registers' mean arrival at SS lies
within 2 ps of its group's, and a leaf takes at most two. The inventory
gives each one's arrival against its group's mean at SS and FF on the
extracted layout, and the limit is 5 ps, which leaves 3 ps for the spare
flip-flop's own arrival on its leaf.

The spare flip-flops stay off the scan chains, because each chain's length
and inversion are fixed for integration (see `Test`_). The project's final
layout checks leave out the ``spare_`` cells for that reason, and the
tile's scan shift run takes its chain lengths from the chain trace rather
than from a count of scan flip-flops. A register bit that a later
metal-only change adds on a spare flip-flop stays unscanned, since
stitching it would change the chip's test files, and it must be listed in
this section and in the integration notes. Releases 1.3 and 1.4 add none.

Count and spread
~~~~~~~~~~~~~~~~

Every register that a change is likely to touch must lie within 20 um
(Manhattan) of a group's centre, and the spares may take at most 2% of a
level's cell area. The tile has 12 groups, whose targets are the 166
registers of the score and feature slices. The top has 20 groups (egid
design review, row 30) in the spine's rows (y = 77.22 to 125.28 um), whose
targets are every register of ``u_candidate`` (the candidate register and
the running best score ``held_score_q``), ``u_argmax``,
``u_config_decoder``, ``u_track_feeder`` and ``u_cluster_feeder``.

The places are found on the routed 1.2 DEF. A window of 6.48 um by 8 rows
qualifies when its fillers hold twice the group's sites, and the group is
packed into them. For each window the search measures M2, M3 and M4 (the
tracks free across it, the tracks crossing it and the share of their
length in use), so that the next change can reach the group. Groups first
cover the targets, within 18 um to keep 2 um in hand, each in the window
with the most free tracks among those that cover at least 90% as many
uncovered targets as the best. The others are spread k-centre style, each
near the register farthest from every group so far, over all registers in
the tile and over the targets at the top.

==========================================  ====================  ======================
figure (run ``spares_eco_1_3``)             tile                  top
==========================================  ====================  ======================
groups, spare cells                         12, 216               20, 360
groups that cover the targets               4                     20
farthest target, farthest register          17.8, 27.4 um         18.0, 90.8 um
area, share of the level's cells            27.47 um2, 0.66%      45.78 um2, 1.82%
ungated clock leaves used, of all           12 of 60              23 of 116
largest clock difference                    2.2 ps                3.0 ps
==========================================  ====================  ======================

``make LEVEL-spares-check`` holds each inventory to its level's group
count, the group's mix and the area and clock limits above. Only the spare flip-flops' clock pins draw more than leakage, about
1.36 uW each at TT as estimated from the flip-flops that never toggle in
run ``signoff_record_1_2``, so the block's 232 add about 0.3 mW to its
219.9 mW. Sign-off reads 13.80 mW for the spares tile against 13.75 mW for
the grade tile, and 220.35 mW for the spares top against 219.92 mW (run
``grade_power``).

Sign-off holds each level to its routed 1.2 layout (ports, pins, pin
order, outline, placement, clock tree and logic), with the spare
flip-flops as the tree's only added sinks (egid design review, row 28). A
metal-only change on release 1.3 is held to the 1.3 layout with its base
layers kept. The drop-in is in egid integration, section Release 1.3.

Spares used by release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 (level ``egid_x28_scores``) is the first metal-only change on
release 1.3. The change was found on the 1.3 netlist. The 19 index and score
bits of the candidate register and its match bit each pass an AO32 gate
whose A1 pin sat on one net, ``net3550``. Its driver, the buffer
``rebuffer3550``, follows an OA211 that combines the held valid bit, the
loaded mark and the floor's compare. No net carried the held valid bit and
the loaded mark without the floor (``paired`` in ``eco/scores/rtl.patch``),
so the AO22 of top group 18 builds it, with B1 and B2 left on the group's
tie-low net, and the group's BUFx4 drives it onto ``net3550``. The floor's
buffer now drives the match bit's AO32 alone, on a new net.

====================  ====  =====================  ==============================
instance              pin   net in 1.3             net in 1.4
====================  ====  =====================  ==============================
``spare_g18_ao22_0``  A1    ``spare_g18_tie_low``  ``_05420_``, held valid bit
``spare_g18_ao22_0``  A2    ``spare_g18_tie_low``  ``_00067_``, loaded mark
``spare_g18_ao22_0``  Y     open                   ``scores_paired``, new
``spare_g18_buf_0``   A     ``spare_g18_tie_low``  ``scores_paired``
``spare_g18_buf_0``   Y     open                   ``net3550``, to the 19 index
                                                   and score bits
``rebuffer3550``      Y     ``net3550``            ``scores_match``, new
``_10283_``           A1    ``net3550``            ``scores_match``, the match
                                                   bit
====================  ====  =====================  ==============================

Seven pins move and two of the top's 360 spares are used. No cell is added,
removed, moved or resized, and no filler is touched. Six nets change: the
two tapped nets, ``net3550``, ``spare_g18_tie_low``, from which three
branches are cut, and the two new nets. Only M1 to M4 and the vias V1 to V3
change. Sign-off's frozen check holds the base layers and, through its
layers list, every wire and via from V4 up (V4, M5 to M9 and Pad).

The inventory of 1.4 (``build/egid_x28_scores/spares.txt``) marks every
spare of the top used or free and gives each used spare's pins with their
nets. Group 18 has no AO22 and no BUFx4 left. The tile is that of 1.3, and
its inventory is unchanged.

Weak spots
~~~~~~~~~~

Tile groups 6 and 8 stand where M2 and M4 have almost no free track, so a
new connection to them may find no room on M1 to M4. The table gives the
tracks free across each group's window, of those crossing it, and the share
of their length in use, on the routed 1.2 tile (run ``spares_eco_1_3``):

=====  ==============  ==============  ==============
group  M2 free, used   M3 free, used   M4 free, used
=====  ==============  ==============  ==============
6      0 of 60, 34%    7 of 180, 52%   0 of 45, 40%
8      2 of 60, 24%    39 of 180, 34%  2 of 45, 31%
=====  ==============  ==============  ==============

The top's groups all stand in the spine between x = 12.0 and 319.8 um.
Groups 3 and 9 lie in the west band, but no group stands east of group 19.
The east band, with the pass-through's second stage, and the east end of
the die therefore lie far from every group. Each flop of that stage is
more than 60 um from one, and among them is the top's farthest register
(see `Count and spread`_). A change there needs long new wires on M1 to M4.

Known weaknesses
----------------

These weaknesses of the design and of its verification are known and left
as they are. Each names the run under ``runs/`` that shows it.

- Both cell counts lie under the plan's estimates. The tile has 20,636
  cells at 16 trees (22,034 in the grade) against about 26,000, and the top
  8,262 of its own (8,266 in the grade) against about 15,000 (runs
  ``signoff_record``, ``signoff_record_1_1``, ``tile_x28_signoff`` and
  ``signoff_record_1_2``). ``NUM_TREES`` is already at its upper bound of
  16, and no logic was added or removed to move the counts.
- One mutant survives at the top, in 1.0, 1.1 and the grade: the valid term
  of track bank 5's write enable stuck at 1, which no case can show at the
  ports (run ``function_signoff``). It survives in 1.4 as well (run
  ``signoff_record_1_4``).
- The floor register's hold through a reset and its undefined power-up
  value cannot be seen at the ports, and a floor register with a reset
  passes every bench run (run ``floor_function``).
- To fit the bench's twelve runs, three 1.0 stall and cut runs were folded
  onto the floor cases, so the framing and reset cases no longer run with
  stalls and cuts of their own (run ``floor_function``).
- The score clamp cannot act at 16 trees and is excluded from coverage with
  that reason (run ``function_signoff``).
- The grade has no coverage or mutant run of its own in CI. Its RTL and
  benches are those of 1.0 and 1.1, and its sign-off runs cover both (run
  ``signoff_record_1_2``).
- To fit the bench's twelve runs, the 1.4 cases are folded into the floor,
  floor-reset and not-loaded runs, and the bench prints, but does not
  require, the words taken in the first cycle after each reset (run
  ``signoff_record_1_4``).
- In the benches of 1.6 and of 1.1.1 to 1.4.1, case ``loadwait`` takes the
  place of the stall run in the design's list of at most twelve. The stall
  run stays in each level's extra bench, which sign-off does not count at a
  release (run ``signoff_record_1_6``, and the design files of 1.1.1 to
  1.4.1).
- The timeout's edges are measured on the RTL only, with a load command
  pending. The timeout while ``clu_ready`` is low with no load command
  accepted is run only by case ``loadwait``, which checks its candidates but
  not its edges (runs ``timeout_edges_1_6`` and ``timeout_mends``).
- Of the edge check's eight offsets, only one (a track header 511 cycles
  after the load command) has a different outcome under the two timeouts,
  so the check tells a mended RTL from an unmended one at that offset alone
  (runs ``timeout_edges_1_6`` and ``timeout_mends``).
- The function checks of 1.3.1 are the runs of 1.2.1, since both levels
  share the design file and the netlist (run ``timeout_mends``).
- The runs on the RTL of 1.1, 1.2 and 1.4 hold that RTL to be the unmended
  one only by the absence of the name ``cluster_held`` from its scheduler
  (``scripts/function_timeout.mk``).
- The 1.1 family's generator writes case ``loadwait`` with a title line of
  its own, so CI compares it with the committed case from the second line on
  (run ``timeout_mends``).
- CI runs sign-off's early check of the four levels of 1.1.1 to 1.4.1 on
  their synthesized netlists, but not their function group (lock, design,
  bench), which only ``make signoff`` runs (``scripts/ci.sh``).
