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
``d = (a - b)`` taken into 0 to 3563 by adding 3564 when negative, number
``a`` is newer than ``b`` when ``0 < d < 1782``, and older otherwise.

The numbers of dropped track events and dropped cluster events since the
last event started are counted, each saturating at 15. Both counts go into
every candidate word of the next event that starts, and are then cleared.

While a load command waits (see below), a cluster event ahead of it whose
track header has not arrived for 512 consecutive cycles, with no track event
waiting, is dropped and counted as if a newer track header had shown the
mismatch. The timeout lies above the largest offset between the streams that
the regionizer produces (see `Latency and throughput`_).

Configuration
-------------

The tree memory holds two ensemble images of 64 words of 64 bits. Image
``i`` word ``w`` lies at address ``64 i + w``. A load command copies one
image to the node and setting registers of all eight tiles at once.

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
others          ignored
==============  ===========================================================

Unused bits of a used address are ignored.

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
0          ``match``              a valid, in-window track was found
=========  =====================  =============================================

Reset
-----

``rst_n`` is asynchronous and active low. It passes a two-stage synchronizer
and then a registered distribution tree. The tile registers that hold the
ensemble have no reset. A reset clears the loaded mark, so until the next load
has finished every candidate carries ``not_loaded`` with ``match`` clear,
track index 0 and score 0. The tree memory keeps its contents, so a load
command alone restores the ensemble.

A reset drops every event that has not given all its candidates, every
pending configuration packet and the lost-event counts. Both ready outputs
fall before any register behind them enters reset, and rise only in the cycle
after every register behind them, the tiles included, has left reset. Words
accepted after ``rst_n`` falls and before ready falls belong to events that
the reset drops.

Latency and throughput
----------------------

The regionizer sends every word of an event within 200 cycles of the start
of the event's 468-cycle period. The event latency, from the last input word
of an event on either stream to its last candidate word, is at most 410
cycles under that rule. A full event (128 tracks, 24 clusters) issues 384
pair cycles, so back-to-back full events leave every 384 cycles.

The tile latency, from a pair at the tile inputs to its score at the outputs,
is ``TILE_LATENCY`` cycles of ``egid_pkg``, at most 15.

Pass-through bus
----------------

``pass_out`` is ``pass_in`` delayed by two cycles. It has no reset.
