egid interface
==============

egid has one clock, ``clk``, and no register bus. The regionizer feeds it a
track stream and a cluster stream, each 64 bits wide with valid and ready, and
egid sends one 64-bit candidate word for each cluster east to the next stage.
Configuration travels in-band on the cluster stream. A 256-bit bus passes
through from west to east. Eight copies of the hardened scoring tile
``egid_tile`` sit inside, and their ports are given here as well, because the
tile is verified and signed off on its own.

The word formats, the arithmetic and the ordering rules are in the
specification (sections Streams and words to Reset). This document gives what
you see at the pins, cycle by cycle, and what happens wherever two requests can
meet on one address or resource.

Release 1.5 gates the memories' clocks inside egid and changes nothing that
is seen at the pins: every port, word and cycle is that of release 1.4, and
``test_mode``, which already holds the tiles' clock gates open, now holds the
memories' gates open too.

Release 1.6 changes what you see at the pins only by the cluster event
timeout, which also runs while ``clu_ready`` is low (see the row on a cluster
event whose tracks never come in `Where requests meet`_). Every other port,
word and cycle is that of release 1.5. Releases 1.1.1 to 1.4.1 make the same
change to releases 1.1 to 1.4, and every other port, word and cycle of each
is that of the release it mends.

Top ports
---------

Every signal is sampled or launched on the rising edge of ``clk``. A budget is
the part of the 960 ps cycle that is spent outside egid, counted from the mean
clock arrival at egid's registers. The minimum input and output delay is 0 ps
at every port. Every output comes straight from a register.

.. list-table::
   :header-rows: 1
   :widths: 14 6 7 10 14 49

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     -
     - 960 ps in the functional mode, 5.0 ns in scan shift
   * - ``rst_n``
     - in
     - 1
     - none
     - asynchronous
     - Active-low reset, synchronized inside (see `Reset`_)
   * - ``trk_valid``
     - in
     - 1
     - ``clk``
     - 380 ps in
     - A word is offered on ``trk_data``
   * - ``trk_data``
     - in
     - 64
     - ``clk``
     - 380 ps in
     - Event header or track word
   * - ``trk_ready``
     - out
     - 1
     - ``clk``
     - 380 ps out
     - egid takes the offered track word at the next edge
   * - ``clu_valid``
     - in
     - 1
     - ``clk``
     - 380 ps in
     - A word is offered on ``clu_data``
   * - ``clu_data``
     - in
     - 64
     - ``clk``
     - 380 ps in
     - Event header, cluster word, configuration header or configuration data
   * - ``clu_ready``
     - out
     - 1
     - ``clk``
     - 380 ps out
     - egid takes the offered cluster word at the next edge
   * - ``cand_valid``
     - out
     - 1
     - ``clk``
     - 430 ps out
     - A candidate word is on ``cand_data`` in this cycle
   * - ``cand_data``
     - out
     - 64
     - ``clk``
     - 430 ps out
     - Candidate word, held between candidates
   * - ``cand_last``
     - out
     - 1
     - ``clk``
     - 430 ps out
     - High with the last candidate of an event
   * - ``pass_in``
     - in
     - 256
     - ``clk``
     - 480 ps in
     - Regionizer to jet finder
   * - ``pass_out``
     - out
     - 256
     - ``clk``
     - 480 ps out
     - ``pass_in`` two cycles later, bit for bit
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - static in each mode
     - High to shift, low to capture and in the functional mode
   * - ``test_mode``
     - in
     - 1
     - none
     - static
     - High in shift and capture, where it enables every clock gate
   * - ``scan_in``
     - in
     - 16
     - ``clk``
     - 2.5 ns in, shift
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - ``clk``
     - 2.5 ns out, shift
     - Scan chain outputs (the specification, section Test)

The specification, section Floorplan, gives the die edge of each port.

Input streams
-------------

A word is transferred at a rising edge at which valid and ready are both high.
Ready comes from a register and does not depend on valid in the same cycle.
Valid may rise and fall at any time, and egid reads the data only in a transfer
cycle. You must not assume that ready stays high, or that it rises in a
particular cycle. It is low in these cases:

- during a reset, from edge A2 to edge R5 (see `Reset`_),
- when the slot in turn on that stream is still held (see `Event slots`_),
- on the cluster stream only, from the cycle after a load command is accepted
  until the load's copy has finished (see `Load commands`_).

Event slots
~~~~~~~~~~~

Each stream has four event slots and takes them in turn. Every event holds
one slot from the header that opens it, empty events included, so a header
takes the slot of the event four headers before it on that stream. Ready on a
stream is high only while that slot, the slot in turn, is free. Because a
header may also arrive in mid-event and close the event, this holds whether
or not the current event is complete.

A slot is freed after the event's last pair has been read from the banks or
the cluster buffer, or, for an event that the pairing rule or the timeout
drops, once the event is complete on its stream. An event that issues no pairs
frees its slots shortly after it starts. A dropped event's slot is therefore
taken again only in its turn, after the slots of every older event of the
stream have been freed. Up to four events can be held at once, and an event
pauses as soon as its header is taken while the event three headers before it
still holds its slot, until that slot is freed. All slots are free after a
reset.

For example, a full event issues its pairs, the next two track events
are dropped by the pairing rule, and the one after them takes the fourth slot.
Two slots are then free, yet ``trk_ready`` stays low until the full event
frees its slot. At one event every 468 cycles the slot in turn is free long
before the next header needs it.

A configuration packet takes no slot, but it waits behind ``clu_ready`` like
any other word.

Load commands
~~~~~~~~~~~~~

A load command accepted at edge n holds ``clu_ready`` low from the cycle after
n until the copy has finished. The load first waits until every event whose
cluster header came before it has issued its last pair and that pair has left
the tiles. It then copies the 64 words of its image to all eight tiles, which
takes at most 140 cycles. Track words keep flowing throughout. Events whose
cluster header comes after the load start only after the copy and are scored
with the new ensemble.

From release 1.1 the copy also writes the score floor, at load address 99,
about 100 cycles after it starts. By then every event ahead of the load has
given its last candidate, so those events keep the old floor and the events
after the load are judged by the new one (the specification, section Score
floor). In release 1.0 address 99 was ignored.

Candidates
----------

egid sends one candidate word for each cluster kept, in cluster order, and one
word with ``empty`` set for an event with no clusters. ``cand_valid`` is high
for one cycle with each word, never more than one word a cycle, and there is no
back-pressure. ``cand_last`` is high with the last word of an event and low in
every other cycle. ``cand_data`` keeps the last word between candidates, and
is undefined after a reset until the first candidate. Events leave in the
order in which they start, and the words of two events never interleave.

From release 1.1 a cluster whose best track scores below the enabled floor
of the loaded ensemble gives a word with ``match`` clear. From release 1.4
that word keeps the best track's index and score, where releases 1.1 to 1.3
gave track index and score 0, like a cluster with no valid, in-window pair.
In release 1.0 the best track always gave a match. With the floor disabled,
as in any image that pads load address 99 with zeros or ones, the words are
those of release 1.0 in every release.

.. list-table::
   :header-rows: 1
   :widths: 40 12 24 24

   * - Cluster (release 1.4)
     - ``match``
     - ``track``
     - ``score``
   * - Best track at or above the enabled floor, or floor disabled
     - set
     - best track
     - its score
   * - Best track below the enabled floor
     - clear
     - best track
     - its score
   * - No valid, in-window pair
     - clear
     - 0
     - 0
   * - No ensemble loaded (``not_loaded`` set)
     - clear
     - 0
     - 0

The other fields, the framing and the timing of the words are those of release
1.1. If you take a word's score or track index without looking at ``match``,
you see, with a floor enabled, the best track below the floor where releases
1.1 to 1.3 gave 0, so read ``match`` first. A suppressed best track of score 0
at track index 0 reads exactly like a cluster with no valid pair, and no field
of the word tells them apart.

Under the regionizer's rule that every word of an event arrives within 200
cycles of the start of its 468-cycle period, the last candidate of an event
leaves at most 410 cycles after the event's last input word on either stream
(the specification, section Latency and throughput).

Pass-through bus
----------------

``pass_out`` is ``pass_in`` delayed by exactly two cycles. The bus has no reset
and does not stop during a reset, so ``pass_out`` is undefined only for the
first two cycles after power-up.

Tile ports
----------

``egid_tile`` scores one pair a cycle. Every tile input goes straight to a
register, and every output comes straight from a register. The budgets below
are the tile's own, with a minimum of 0 ps. The top drives every tile input
from a register in the spine.

.. list-table::
   :header-rows: 1
   :widths: 15 6 7 10 12 50

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     -
     - Clock, reached early by the tile's insertion delay
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - 600 ps in
     - Synchronous active-low reset from the column's reset register
   * - ``pair_valid``
     - in
     - 1
     - ``clk``
     - 600 ps in
     - A pair is offered in this cycle
   * - ``pair_track``
     - in
     - 64
     - ``clk``
     - 600 ps in
     - Track word, as on ``trk_data``
   * - ``pair_cluster``
     - in
     - 64
     - ``clk``
     - 600 ps in
     - Cluster word, as on ``clu_data``
   * - ``score_valid``
     - out
     - 1
     - ``clk``
     - 600 ps out
     - The pair was valid and inside the loose window
   * - ``score_value``
     - out
     - 12
     - ``clk``
     - 600 ps out
     - Score, signed, defined only with ``score_valid``
   * - ``load_valid``
     - in
     - 1
     - ``clk``
     - 600 ps in
     - A load word is offered in this cycle
   * - ``load_addr``
     - in
     - 7
     - ``clk``
     - 600 ps in
     - Load address (the specification, section Load bus map)
   * - ``load_data``
     - in
     - 32
     - ``clk``
     - 600 ps in
     - Load word
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - static in each mode
     - High to shift
   * - ``test_mode``
     - in
     - 1
     - none
     - static
     - High in shift and capture
   * - ``scan_in``
     - in
     - 2
     - ``clk``
     - 600 ps in
     - Chain inputs
   * - ``scan_out``
     - out
     - 2
     - ``clk``
     - 600 ps out
     - Chain outputs

Pairs and scores
~~~~~~~~~~~~~~~~

A pair offered in cycle c (``pair_valid`` high, sampled at the edge that ends
cycle c) gives its result in cycle c + ``TILE_LATENCY``, a constant of
``egid_pkg`` of at most 15. In that cycle ``score_valid`` is high when the pair
was valid and inside the loose window, and ``score_value`` holds its score. A
pair with ``pair_valid`` low gives ``score_valid`` low. The tile carries no
pair index, so the top matches results to pairs by this fixed latency.

Load words
~~~~~~~~~~

A word with ``load_valid`` high writes the node, leaf or setting fields at
``load_addr``, and addresses outside the map are ignored. The tile ignores
address 99 in both releases, and from release 1.1 the top reads it as the score
floor. The eight tiles receive the same words in the same cycles. A pair
offered two or more cycles after the last load word is scored with the new
values. The last pair that should use the old values must be offered at least
``TILE_LATENCY`` cycles before the first load word. Pairs inside that window
are scored with a mix of old and new values, and the top never offers any.

Tile reset
~~~~~~~~~~

The tile samples ``rst_n`` like any other input. When it is seen low at edge
n, the tile's logic is reset at edge n + 1: every pair inside the tile is
dropped, and ``score_valid`` is low until a pair offered after the reset comes
out. The node, leaf and setting registers keep their values. A pair offered in the first cycle in which
``rst_n`` is high again may or may not be scored, and every pair from the next
cycle on is scored.

State seen at the ports
-----------------------

There is no register bus. The state below is written only through the streams
and is seen only through the candidates.

.. list-table::
   :header-rows: 1
   :widths: 18 18 18 46

   * - State
     - Size
     - After reset
     - Changes
   * - Tree memory, images 0 and 1
     - 2 x 64 words of 64 bits
     - Kept (undefined at power-up)
     - A memory word is written when the high half of its pair of data words
       is accepted. A load command accepted later copies it.
   * - Tile node fields
     - ``NUM_TREES`` x 7 x 16 bits in each tile
     - Kept (undefined at power-up)
     - Only during a load copy, from load addresses ``6t`` to ``6t + 3``
   * - Tile leaves
     - ``NUM_TREES`` x 8 x 8 bits in each tile
     - Kept (undefined at power-up)
     - Only during a load copy, from load addresses ``6t + 4`` and ``6t + 5``
   * - Tile settings
     - ``win_eta``, ``win_phi`` (12 bits), ``chi2_edge0`` to ``chi2_edge2``
       (10 bits), ``hits_min0``, ``hits_min1`` (4 bits)
     - Kept (undefined at power-up)
     - Only during a load copy, from load addresses 96 to 98
   * - Score floor (release 1.1)
     - 12-bit signed floor and an enable bit, in the top
     - Kept (undefined at power-up)
     - Only during a load copy, from load address 99. Enabled when bit 12 of
       the word is set and bits 31:13 are clear.
   * - Loaded mark
     - 1 bit
     - Clear
     - Set when the last word of a load copy has been sent, cleared only by
       reset. An event that starts while it is clear has ``not_loaded`` set
       in every candidate, with ``match`` clear, track index 0 and score 0.
   * - Lost-event counts ``lost_trk``, ``lost_clu``
     - 4 bits each
     - 0
     - Each increments when an event of its stream is dropped by the pairing
       rule or the timeout, and stops at 15. Both are copied into every
       candidate of the next event that is paired, and cleared when it pairs.
   * - Pass-through stages
     - 2 x 256 bits
     - No reset
     - Every cycle

The loaded mark cannot change while an event is being scored, because a load
waits for the events ahead of it and holds the later ones. Every candidate of
one event therefore carries the same ``not_loaded`` value. For the same reason
the score floor cannot change while an event is being scored, so every cluster
of an event is judged by the floor loaded with the ensemble that scored it.
Pairing and dropping both work on the oldest waiting events, so the counts of
an event are the events of each stream that came between it and the previous
kept event in stream order, and each drop is reported by exactly one event.
Events dropped by a reset are not counted.

Reset
-----

``rst_n`` passes a two-stage synchronizer and a registered distribution tree
of three more stages (the specification, section Clocking). ``clk`` must run
while ``rst_n`` is low, because no register has an asynchronous reset. Hold
``rst_n`` low for at least two cycles. In the table, A0 is the first edge at
which the synchronizer takes ``rst_n`` low, and R0 the first edge at which it
takes it high again. When ``rst_n`` changes more than a setup time before an
edge, that edge is A0 or R0.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Edge
     - Seen at the ports
   * - A0, A1, A2
     - A word offered while ready is high is still accepted. It belongs to an
       event or packet that the reset drops.
   * - after A2
     - ``trk_ready`` and ``clu_ready`` are low.
   * - after A3
     - The tiles' ``rst_n`` pins are low.
   * - after A4
     - The top's logic is in reset. ``cand_valid`` and ``cand_last`` are low.
   * - after A5
     - The tiles' logic is in reset.
   * - R0 to R5
     - Ready stays low while every stage of the tree is released in turn. The
       top's logic leaves reset at R4 and the tiles' at R5.
   * - after R5
     - ``trk_ready`` and ``clu_ready`` are high.
   * - R6
     - First edge at which a word can be transferred.

At power-up the ready outputs are defined from A2 on and the candidate outputs
from A4 on. A reset drops every event that has not given all its candidates,
every waiting or running load, every configuration packet in progress and the
lost-event counts, and it clears the loaded mark. In release 1.1 the score
floor is kept, like the tiles' ensemble, and the next load writes it again
before it sets the loaded mark. Candidates keep leaving until A4, so an event
that completes before A4 is whole, and an event cut by the reset ends without
``cand_last``. A memory word whose high half is accepted after ``rst_n`` falls,
at A0 to A2, may or may not be written, so write it again after the reset. The
tree memory otherwise keeps its contents, and a load command alone restores the
ensemble.

After the reset each stream drops every word until its first header. A header
offered at R6 is accepted and opens the first event, or starts a configuration
packet on the cluster stream. An event whose two headers fall on either side of
a reset loses its first half with the reset, and the next pairing drops the
second half and counts it, so the next event reports one lost event on the
stream of that second half.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Feeder write and scheduler read on one bank or cluster buffer address
     - Never happens. An event starts only when it is complete on both
       streams, so the scheduler never reads a slot that is still written,
       and a slot is freed only after its last pair has been read, so a
       feeder never writes a slot that is still read. An assertion in the
       register file wrappers checks this. Writes and reads at different
       addresses in one cycle are independent.
   * - Slot in turn of a stream still held
     - Ready on that stream stays low until that slot is freed, even while
       other slots are free, and no word is lost (see `Event slots`_). The
       oldest events of the two streams are compared once both are waiting,
       and each comparison pairs them or drops one. A cluster event with no
       track event waiting is also dropped by the timeout (see the row on a
       cluster event whose tracks never come), so the cluster stream moves
       again without a track header.
   * - Configuration write and load copy on the single-port tree memory
     - Never meet. ``clu_ready`` is low from the cycle after a load command
       until its copy ends, and writes accepted before the command are
       written before the copy reads the memory.
   * - Write to the image that the tiles hold
     - Changes only the memory. The tiles keep the loaded copy until the next
       load.
   * - Load copy and pairs in the tiles
     - Never overlap. The copy waits until the pairs of the events ahead have
       left the tiles, and later events start after the copy.
   * - Load command with events queued
     - The order on the cluster stream decides. Events whose cluster header
       came before the command are scored with the old ensemble, the later
       ones with the new one.
   * - Floor write and the candidates of earlier events (release 1.1)
     - Never meet. The floor is written at the 100th word of the copy, which
       starts only after the last pair of every earlier event has left the
       tiles, and a cluster closes within four cycles of its last pair. The
       assertion ``floor_waits_for_open_clusters`` in the top checks this.
   * - Cluster event whose tracks never come, ahead of a load or holding
       the cluster stream
     - A cluster event at the head of its queue, with no track event
       waiting, is dropped and counted in ``lost_clu`` of the next paired
       event once it has stayed so for 512 cycles while a load command is
       pending or while ``clu_ready`` is low. The specification (section
       Pairing by bunch-crossing number) gives the edges. For
       example, after a reset and a finished load, with ``trk_valid`` low,
       four cluster headers of item count 0 take every cluster slot, and a
       load command is then offered and held. The oldest event is dropped
       about 512 cycles after the fourth header, the load command is then
       accepted, the three other events are dropped by the timeout one
       after another, and the load copies. The specification names the
       releases that have this timeout. In the others, which run it only
       while a load command is pending, ``clu_ready`` stays low in that case
       until a track header or a reset (the release notes, section Known
       faults).
   * - Oldest events of the two streams differ in bunch-crossing number
     - The older one is dropped, by the half-orbit rule of the specification
       (section Pairing by bunch-crossing number). At exactly half an orbit
       apart (1782) the track event is dropped.
   * - Events dropped while a paired event waits to start
     - They come after it in stream order, so the next event paired reports
       them, not the waiting one.

Words out of place
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Word
     - Outcome
   * - Item word past 128 tracks or 24 clusters, within the count
     - Accepted and dropped. Every candidate of the event carries the
       overflow flag of that stream.
   * - Header (event or configuration) while the current event on that
       stream is short of its count
     - Closes the event with the items received so far. Every candidate of
       the event carries ``truncated``. The header then acts as usual.
   * - Item word that no event expects
     - Accepted and dropped without a report. This covers the words after a
       reset before the first header.
   * - Configuration data word that no write packet expects
     - Accepted and dropped. It does not close an event.
   * - Configuration header or data word on the track stream
     - Accepted and dropped. A configuration header still closes a short
       track event, as any header does.
   * - Configuration header with a reserved opcode (``10``, ``11``)
     - Ignored, and its data words are dropped as unexpected. It still closes
       a short cluster event.
   * - Header while a write packet is short of its 2N data words
     - Ends the packet. Memory words whose high half was accepted are
       written, and an unpaired low half is dropped.
   * - Item word inside a write packet
     - Dropped. The packet goes on.
   * - Write packet past address 127, or longer than 128 words
     - Addresses wrap to 0, from image 1 into image 0, and later words
       overwrite earlier ones.
   * - Load of an image that was never written
     - Copies undefined values, the score floor included from release 1.1,
       and sets the loaded mark.
   * - Bunch-crossing number 3564 to 4095
     - Must not be sent. The pairing of such an event is not specified.
