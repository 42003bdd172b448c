egid design review
==================

Before design work the architecture was checked against the requirements
alone. Concrete cases were worked through it step by step: area and pin counts
against the floorplan, timing budgets across the tile boundary and the
corners, the clock and power plans, and the block's own hazards. Only faults
that a failing case shows are listed. Rows 1 to 11 come from that check, and
rows 12 to 16 are cases found after the plan was fixed, handled the same way.
Rows 17 to 20 come from the same check of the release 1.1 change, the
candidate score floor made as an ECO on the routed 1.0 top, rows 21 to 25
from that of the release 1.2 change, the 1.122 GHz grade, rows 26 to 30
from that of the release 1.3 change, spare cells in the grade, and rows 31
to 35 from that of the release 1.4 change, made in metal alone on release
1.3. That check was made on a first plan of 1.4 with a region mask. Row 31
replaced the mask with the present function, scores below the floor, and
rows 32 to 34 carry over to it. Rows 36 to 40 come from the same check of
the release 1.5 change, a clock gate in front of each memory clock pin made
as an ECO on the routed 1.4 top, and row 41 is a case found during that
ECO, handled the same way. Row 42 is a case found after release 1.5 in the
rule of row 13, handled the same way and mended by release 1.6. Row 43,
found after release 1.6, is the fault of row 42 in the releases 1.1 to 1.4
that chip integration still received, and releases 1.1.1 to 1.4.1 mend it.
Every fix is now part of the specification or of the interface document,
or, for the grade, its spares, 1.4 to 1.6 and 1.1.1 to 1.4.1, of their
level settings, their sign-off configurations and the integration notes.

The status names the run, recorded under ``runs/``, in which the covering test
or check last passed.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 22 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 1
     - With every event scored in a fixed 384 cycles, an event of one track
       and one cluster that follows a full event gives its last candidate 448
       cycles after its last word.
     - high
     - An event issues max(1, ceil(T / 8)) groups for each cluster, so the
       worst case over all pairs of event sizes is 405 cycles.
     - Top bench run ``workload`` and its ``event_latency_cycles`` figure
     - passed, run ``release_1_0``
   * - 2
     - A load command right behind an event's clusters, while that event's
       tracks are still arriving, stops both streams for good: the event
       waits for the load and the load for the event.
     - high
     - The order on the cluster stream decides. A load waits only for events
       whose cluster header came before it, and track words keep flowing.
     - Top bench run ``config``
     - passed, run ``release_1_0``
   * - 3
     - An end-of-event mark cannot frame an event with no clusters, and after
       a reset in mid-event the streams pair the wrong remainders from then
       on.
     - high
     - Each event opens with a header holding its bunch-crossing number and
       item count (0 allowed). Feeders drop words until the next header after
       a reset. Events pair by number, and the older of two is dropped and
       counted.
     - Top bench runs ``framing`` (empty events on each stream) and
       ``reset`` (reset in mid-event, realigned at the next header)
     - passed, run ``release_1_0``
   * - 4
     - Tiles 1 and 4 tie at the best score. Comparing valid and score alone
       keeps track 8g + 4, where the lowest index, 8g + 1, should win.
     - medium
     - The argmax carries the 3-bit tile index and compares valid, score and
       lower index at every stage. The running best is replaced only by a
       strictly higher score.
     - Top bench run ``ties``
     - passed, run ``release_1_0``
   * - 5
     - Writes to image 0 that follow a load of image 0 land while the load
       waits, so it copies the new ensemble or a mix, and writes during the
       copy meet its reads on the single port.
     - medium
     - ``clu_ready`` is low from the cycle after a load command until its
       copy has finished. Writes accepted before the command finish first.
     - Top bench run ``config``, with writes to the loaded image right after
       the command
     - passed, run ``release_1_0``
   * - 6
     - Ready rises as soon as the synchronizer releases, while the feeders
       are still held by the reset tree, and a word sent in that cycle is
       lost.
     - medium
     - Each ready register is released by the last stage of the reset tree,
       tiles included, and rises one cycle after it.
     - Top bench run ``reset``, a transfer on each stream in the first cycle
       that ready is high
     - passed, run ``release_1_0``
   * - 7
     - Ready stays high while ``rst_n`` is synchronized and distributed, and
       up to four words a stream are accepted and lost under no stated rule.
     - low
     - The edges at which ready falls are stated, and words accepted before
       then belong to events that the reset drops (egid interface, section
       Reset).
     - Top bench run ``reset``, reset in mid-traffic
     - passed, run ``release_1_0``
   * - 8
     - Back-to-back full events queue behind one another, so a latency taken
       over them grows by 256 cycles an event and says nothing about the
       410-cycle limit.
     - low
     - ``event_latency_cycles`` comes from the 468-cycle workload only, and
       ``event_cycles`` from the back-to-back run.
     - Top bench runs ``workload`` and ``backtoback``
     - passed, run ``release_1_0``
   * - 9
     - The west zone of the spine needed 41.8 um of macro width in 40 um,
       and the end columns left 7.3 um between bank pin edges, too little
       for tapped rows and the hold buffers of about 290 pin nets.
     - medium
     - The spine is laid out by column, the tree memory moves to column 1,
       every register file keeps 14 um of rows on its pin side, and the
       spine is 48 um tall.
     - The floorplan check script and the top's placement run
     - passed, run ``release_1_0`` (final layout check)
   * - 10
     - A clock trunk run from west to east puts the west port registers
       about 80 ps ahead of the mean arrival and the east ones about 90 ps
       behind, far outside the port skew limit.
     - medium
     - The trunk carries no loads to the middle of the spine and branches
       there with equal delay to a tap in each column and both edge bands,
       at most 20 ps apart.
     - Sign-off check ``clocks`` at SS and FF, and the clock latency and
       skew script over both levels
     - passed, run ``release_1_0`` (sign-off ``clocks``, taps 14.0 ps apart)
   * - 11
     - The spine holds 32 mW of macros in about 0.0175 mm2, and every tile's
       current also passes through the top's mesh, so the top's drop is
       several times a tile's, and the first split of the 3% limit gave the
       top too small a share.
     - medium
     - The limit is shared as 0.5% inside a tile and 2.5% in the top, with
       source points over the spine in every column.
     - Sign-off check ``ir`` at both levels
     - passed, run ``release_1_0`` (0.36% tile, 2.29% top)
   * - 12
     - Near the wrap of the bunch-crossing number (3563 followed by 0), a
       plain comparison calls the newer event older and drops the wrong one.
     - medium
     - Age is taken modulo the 3564-crossing orbit, and a number is newer
       when it leads by less than half an orbit.
     - Top bench run ``framing``, with a lost event at the wrap on each
       stream
     - passed, run ``release_1_0``
   * - 13
     - A load waits behind a cluster event whose tracks never arrive, and
       ``clu_ready`` stays low for good.
     - high
     - While a load waits, a cluster event ahead of it with no track header
       for 512 cycles, and no track event waiting, is dropped and counted.
       A load command held behind four such events is never pending, so
       in the delivered releases the timeout also runs while ``clu_ready``
       is low (rows 42 and 43).
     - Top bench run ``config``
     - passed, run ``release_1_0``
   * - 14
     - After power-up, or a reset in the middle of a load's copy, the tiles
       hold an undefined or half-copied ensemble, yet their candidates look
       normal.
     - high
     - Reset clears a loaded mark. Until a load finishes, every candidate
       carries ``not_loaded`` with no match.
     - Top bench runs ``reset`` and ``notloaded``, and the four-state reset
       simulation
     - passed, run ``release_1_0`` (bench and four-state reset check)
   * - 15
     - When an event's words may arrive anywhere in its 468-cycle period, a
       full event that ends late delays the next one, and a full event sent
       early in the next period gives its last candidate about 660 cycles
       after its last word.
     - medium
     - The regionizer sends every word of an event within 200 cycles of the
       start of its period, as the specification states, which bounds the
       latency at 405 cycles.
     - Top bench run ``workload``, which places words up to that limit
     - passed, run ``release_1_0``
   * - 16
     - Ready cleared from the end of the reset tree stays high for cycles in
       which the feeders are already in reset, and a word accepted then
       vanishes.
     - medium
     - Ready is cleared from the synchronizer output, one cycle before any
       leaf of the tree asserts, and held low until the last stage releases.
     - Top bench run ``reset`` and its check that ready is low whenever
       logic behind it is in reset
     - passed, run ``release_1_0``
   * - 17
     - Load address 99 was ignored in release 1.0, but every 1.0 image sends
       it as the high half of word 49, beside ``hits_min0`` and
       ``hits_min1``. Read as a plain floor, an image padded with ones sets a
       floor of -1, and a cluster whose best track scored -40 loses its match
       with nothing to show why.
     - medium
     - The floor is enabled only when bit 12 of the word is set and bits
       31:13 are clear, so words of all zeros or all ones keep the 1.0
       candidates.
     - ECO bench case ``top_floor_off``: address 99 at zero, at all ones and
       at random values with bit 12 clear, each compared word for word with
       the 1.0 rule by the case generator and by the bench
     - passed, runs ``floor_function`` and ``signoff_record_1_1``
   * - 18
     - The sixteen top chains must differ by at most one flop. With all 13
       floor flops stitched into the nearest chain, that chain grows 12 or 13
       flops longer than the rest, and its inversion flips.
     - medium
     - One new flop goes into each of the 13 shortest chains. The shift
       simulation and the scan files take every chain's length and inversion
       from the ECO netlist.
     - The top's scan shift bench through every chain of the ECO netlist
       (``make egid_floor-scan-shift``), and the hand-off scan files
     - passed, run ``floor_eco`` (``SHIFT PASS`` through all sixteen
       chains)
   * - 19
     - The released spine rows hold a filler in every free site. A placement
       that keeps every 1.0 cell finds no site for the new cells, and one
       that deletes fillers breaks the frozen placement rule.
     - medium
     - The ECO removes the fillers in a window around the candidate
       registers, places and routes the new cells and fills the rows again.
       Sign-off's frozen placement rule leaves fillers out, so the removed
       fillers are listed with their reason beside the ECO's configuration
       and held to its record by ``make egid_floor-fillers-check``, and the
       ECO's targets bound the cells that it adds, moves and removes.
     - Sign-off check ``frozen`` of the ECO (placement, pins, pin order,
       outline) and ``drc`` on the ECO layout
     - passed, run ``signoff_record_1_1`` (drc read eight windows over the
       ECO window, all but a strip 4 um wide)
   * - 20
     - Tile 3's clock branch passes through the east spine near the
       candidate logic and arrives about 145 ps before the top's registers,
       because the tile's own tree follows it. Floor flops hung on its
       nearest buffer carry that skew into their paths.
     - low
     - The new flops hang only on leaf buffers of the top's own register
       tree, chosen so that their latency matches the candidate registers'.
     - The ECO's clock latency report of the new flops against the candidate
       registers (``make egid_floor-clock-latency``), and sign-off checks
       ``clocks`` and ``slack``
     - passed, runs ``floor_eco`` (new flops within 0.9 ps of the
       candidate register) and ``signoff_record_1_1``
   * - 21
     - The integration notes tell the chip to treat ``clk`` as a sink with
       363.6, 275.1 and 224.7 ps to the port registers at SS, TT and FF. One
       tile tree level less (about 33 ps) and a faster hub clock the grade's
       port registers 40 to 50 ps earlier at SS. A chip tree built for 1.1
       then takes about 45 ps from the 380 ps stream budgets and the 480 ps
       ``pass_in`` budget, and the output hold slack at FF falls from +47.5
       to about 17 ps.
     - high
     - The grade keeps the mean arrival at its port registers within 5 ps
       of 1.1's at each corner, and its output hold slack at FF at least
       +47.5 ps. A tree change that would move the arrival is balanced on the
       common trunk ahead of the hub.
     - Sign-off check ``clocks`` at SS and FF, and ``make
       egid_x28-clock-latency`` at SS, TT and FF against the figures of the
       integration notes
     - passed by sign-off, run ``signoff_record_1_2`` (port registers'
       mean arrival 364.6, 275.0 and 223.9 ps, +1.0, -0.1 and -0.8 ps from
       1.1, output hold slack +52.3 ps at FF), and by ``make
       egid_x28-clock-latency`` in the release run (``release_1_2``). The
       first layout's taps lay 22.0 ps apart and stopped that check
       (``release_1_2_first``); the second layout's rebalanced branches and
       its routed-wire sizing of the taps' common padding buffer close it
       (``egid_x28_clock_edges``)
   * - 22
     - Timed at 891 ps with the 1.1 layouts, every failing path lies inside
       a tile: tile sign-off -30.9 ps and flat timing -39.2 ps, the worst on
       the Newton step (``seed_t2_q`` to ``estimate_t3_q``), while the top's
       own paths keep +41.3 ps. The hub is common to every path, the top's
       routing helps only the top's paths, and one tile tree level less
       removes about 3 ps of on-chip variation, so none of these recovers
       the tile.
     - high
     - The tile is synthesized, placed and repaired at 891 ps with the LVT,
       SLVT and RVT libraries, and its first placement decides. Had the
       Newton step still failed with the SLVT share at its limit, the step
       would have been split (tile latency 13, and 405 cycles for a full
       event's latency) as an RTL patch on a copy.
     - Run ``tile_x28_first_placement`` (failing endpoints and SLVT share),
       and sign-off check ``slack`` of ``egid_tile_x28``
     - passed, runs ``tile_x28_first_placement`` (no failing endpoint at
       SS, WNS +30.1 ps, SLVT 912 of 25,071 cells, 3.6%, so the step is not
       split: tile latency 12, a full event's latency 404 of 410) and
       ``tile_x28_signoff`` (setup +65.1 ps at SS, on the Newton step's
       second stage)
   * - 23
     - Release 1.1's top drop of 2.29%, scaled by 28/26, is 2.47% of the
       2.5% share. Earlier layouts of the same top moved the drop by more
       than the 0.03% left (VSS 2.08 to 2.23% when via stacks lost cuts, VDD
       2.25 to 2.29% with a new tree), SLVT cells leak more than LVT ones,
       and the M9
       straps cannot widen, because they are the top's supply pins.
     - medium
     - The grade's top grid has M8 straps 1.6 um wide with 1.1 um between
       them and M7 straps over the tiles every 2.7 um, with the M9 straps
       unchanged. The drop is computed on the placed top before routing, so
       that the grid can still change.
     - The drop of the placed top by the layout tool's grid analysis
       (``make egid_x28-placed-drop``), and sign-off check ``ir`` of
       ``egid_x28``
     - passed, runs ``egid_x28_route`` (1.92% estimated at placement,
       below the estimate's limit of 2.0%; 1.94% on the second layout's
       grid, ``release_1_2``) and ``signoff_record_1_2`` (2.21% VDD, 2.23%
       VSS)
   * - 24
     - In 1.1, chains 0, 1, 2, 4, 6, 7 and 8 hold 2,475 flops and the others
       2,474. A fresh stitch balanced only to within one flop can give the
       longer length to other chains and flip their inversion at
       ``scan_out``, so the chip's test files change.
     - low
     - The grade's top stitches every chain to its 1.1 length, so each
       keeps its inversion. A Newton split would have added registers, and
       the integration notes would then have given the new lengths.
     - ``make egid_x28-scan-shift`` (chains traced from both finished tops
       and compared, then shifted), and the hand-off's comparison of the
       grade's scan file with 1.1's
     - passed, runs ``egid_x28_route`` (chains traced from both finished
       tops equal, ``SHIFT PASS`` through all sixteen), ``release_1_2`` and
       ``handoff_1_2``
   * - 25
     - The make files build the shift simulation's cell models by renaming
       the kit's models to the LVT names, and the equivalence step reads the
       LVT Liberty alone, so a netlist with any SLVT or RVT cell has no
       model there.
     - low
     - Every step of the grade that reads cell models gets all three
       flavours: the netlist simulations read ``build/cells/asap7_all.v``,
       the kit's models under the names of all three, and the grade's level
       settings give every other step the LVT, SLVT and RVT libraries. The
       1.x builds keep their own models and stay byte-identical.
     - The grade's scan shift through every chain (``make
       egid_tile_x28-shift``, ``make egid_x28-scan-shift``) and its
       equivalence proofs (``make egid_tile_x28-equiv``, ``make
       egid_x28-equiv`` and sign-off's equivalence check), on netlists that
       hold SLVT and RVT cells
     - passed, runs ``egid_x28_route`` (``SHIFT PASS`` through both tile
       chains and the sixteen top chains), ``tile_x28_signoff`` and
       ``signoff_record_1_2`` (sign-off ``equiv``)
   * - 26
     - The grade tile's shift run counts the scan flip-flops of the final
       netlist and takes two chains of half that each. With 24 spare scan
       flip-flops off the chains it expects 2,274 and 2,275 flops where the
       chains hold 2,262 and 2,263, compares ``scan_out`` 12 edges early and
       fails. The final layout checks of both levels report scan flip-flops
       on no chain and scan-enable pins off the ``scan_en`` tree. A later
       change that uses a spare flip-flop either leaves a register unscanned
       or changes a top chain's 1.1 length.
     - high
     - Every spare is named with the prefix ``spare_``, and the layout
       checks leave those cells out with the reason. The tile's shift run
       takes its chain lengths from the chain trace. A register bit that a
       metal-only change adds stays unscanned and is listed in the
       specification and the integration notes.
     - ``make egid_tile_x28_spares-final-check``, ``make
       egid_tile_x28_spares-shift``, ``make egid_x28_spares-final-check``
       and ``make egid_x28_spares-scan-shift``
     - passed, runs ``spares_eco_1_3`` (final layout checks, ``SHIFT
       PASS`` with the traced lengths) and ``release_1_3``
   * - 27
     - The clock leaf nearest a group can be wrong for a spare flip-flop. At
       the top, the tiles' branches reach the tile pins 163.6 ps (SS) and
       98.8 ps (FF) ahead of the top's registers, so a spare flip-flop on
       one that later feeds the candidate register loses about 99 ps of
       hold against +14.4 ps at FF, and 48 of them would move the
       registers' mean arrival by about 2.3 ps of the 5 ps that the drop-in
       allows. In the tile, 2,816 of 4,525 registers sit behind the 96
       load-word clock gates, which tick only on a load, so a spare
       flip-flop there cannot serve as a pipeline bit.
     - high
     - Spare flip-flops hang only on leaves of the level's own ungated
       register tree, which a buffer drives, which reach register clock
       pins only and which are reached from ``clk`` through buffers only. A
       leaf's registers must arrive at SS within 2 ps of the mean of those
       that the group serves, the nearest such leaf is taken, and a leaf
       takes at most two spare flip-flops. The inventory gives each one's
       arrival against its group's mean at SS and FF, with a limit of 5 ps.
     - The ECO's clock latency report in the spare inventory
       (``build/LEVEL/spares.txt``), and sign-off checks ``clocks`` and
       ``slack``
     - passed, runs ``spares_eco_1_3`` (largest difference 2.2 ps in the
       tile, 3.0 ps in the top) and ``signoff_record_1_3``
   * - 28
     - Sign-off leaves fillers, decap cells among them, out of its placement
       rule, and an ``except`` entry that matches no change fails. Listed
       there, the fillers that the spares replace fail the frozen check, as
       they did on the 1.1 ECO's first sign-off (run ``floor_eco``).
     - high
     - The removed fillers go into a generated list,
       ``signoff/LEVEL_removed_fillers.txt``, which ``make
       LEVEL-fillers-check`` holds to the ECO's own record. The frozen check
       keeps ports, pins, pin order, outline, placement, clock tree and
       logic against the routed 1.2 layout, and ``except`` names only the
       spare flip-flops (``spare_g*_flop_*``), as added sinks of the clock
       tree and added registers of the logic. The netlist and the base layers cannot hold, since the spares
       are added cells standing where fillers stood.
     - Sign-off check ``frozen`` of both spares levels, ``make
       egid_tile_x28_spares-fillers-check`` and ``make
       egid_x28_spares-fillers-check``
     - passed, run ``signoff_record_1_3`` (``frozen`` 8 of 8 at both
       levels, 24 and 40 spare flops excepted)
   * - 29
     - Every cell of the block must serve the function, and a spare serves
       none in the base.
     - low
     - The specification states spares as the one exception, kept for
       metal-only changes, with their count and area.
     - The specification, section Spares, and the spare inventory
     - passed, run ``spares_eco_1_3``
   * - 30
     - A group of 18 cells takes 157 sites, 8.48 um of row or 2.29 um2 with
       its tie cells. The 24 groups first planned for the top take
       54.9 um2, about 2.2% of the 2,473.5 um2 of the routed 1.2 top's own
       cells, over the 2% limit.
     - low
     - The top takes 20 groups, placed by the 20 um rule around its
       candidate, argmax, configuration and feeder registers, about 1.8% of
       its cells.
     - The spare inventory's count and area in run ``spares_eco_1_3``
     - passed, run ``spares_eco_1_3`` (45.78 um2, 1.82% of the top's cells)
   * - 31
     - The first plan of 1.4 suppressed every match with a region mask, set
       by bit 13 of load address 99 with bit 12 clear. At 16 trees a score
       lies in -2048 to 2032, so a floor of 2033 or more, which 1.1 can
       load, already does the same. An image that writes a floor of -1
       sign-extended with bit 12 clear (``0xFFFFEFFF``), or pads the word
       with ``0xAAAAAAAA``, scores normally on 1.1 to 1.3 but would read no
       match for every candidate with the mask. Every word of address 99
       other than an enabled floor is a valid 1.1 word, so any key there
       changes some of them.
     - high
     - The mask is dropped. A best track below an enabled floor keeps its
       track index and score with ``match`` clear, which no configuration
       could give before and which changes no configuration word.
     - The bench patched by ``eco/scores/tb.patch``: run ``floor``
       (suppressed best tracks, and one of score 0 at track index 0) and
       run ``floor_off`` (images with the floor disabled, the same words
       under either rule), and the sign-off bench of ``egid_x28_scores``
     - passed, runs ``signoff_record_1_4`` (bench, 12 runs) and ``scores_eco_1_4``
   * - 32
     - Applied to other sources than those of the 1.2 synthesis (a later
       package constant, another patch order), the 1.4 patch gives a
       netlist that differs from 1.3's in more than the change, and
       equivalence fails on fields that the change never touched.
     - high
     - Make applies the 1.4 patch after exactly the patches of the 1.2
       synthesis, and first synthesizes those sources again and holds the
       netlist equal to the one that 1.2 and 1.3 were built from.
     - ``make egid_x28_scores-base-check`` (the base copy's synthesized
       netlist equal, byte for byte, to the grade's), and sign-off check
       ``equiv`` of ``egid_x28_scores``
     - passed, run ``scores_eco_1_4`` (base netlist equal) and ``signoff_record_1_4`` (equiv)
   * - 33
     - A tapped or cut net that reaches tile pins or far loads has wires on
       M5. The incremental router reroutes the whole net, redraws its V4
       and M5 shapes and fails the frozen layers check, while holding the
       net as a special wire leaves the new pin open and fails LVS.
     - high
     - A changed net keeps every shape but the branch to a moved pin, cut
       at the lowest layer near it. Only the new branches are routed, on M1
       to M4, and spliced into the patched DEF. A layer above M4 that must
       change leaves the layers list with its reason.
     - Sign-off check ``frozen`` with ``base_layers`` and the held layers
       (V4, M5 to M9, Pad), the cut by
       ``flow/egid_x28_scores/cut_branches.py``, the routing against the
       1.3 top by ``scripts/compare_routing.py`` (six nets changed, none on
       a held layer), and the hand-off's layer-by-layer GDS comparison with
       1.3
     - passed, runs ``signoff_record_1_4`` (frozen, 19 items) and ``scores_eco_1_4`` (6 nets, 0 held shapes)
   * - 34
     - Had the synthesized gating no shared net, a change that adds a
       condition to ``match``, track index (7 bits) and score (12 bits)
       would need a NAND2 and an inverter per bit, 20 to 40 cells, from
       groups that hold one or two of each kind and mostly lie beyond
       20 um.
     - high
     - The change is found on the 1.3 netlist before the specification is
       final, and the pins moved and spares used are counted first. 1.4
       removes a condition, which costs a tie or a move to an existing net
       per gate, and one spare gate builds the only net that was missing.
     - The change record, run ``scores_cut_1_4`` (7 pins moved, 2 spares
       used), ``make egid_x28_scores-spares-check``, and sign-off check
       ``equiv`` of ``egid_x28_scores``
     - passed, runs ``scores_cut_1_4`` and ``signoff_record_1_4`` (equiv)
   * - 35
     - With the mask kept through a reset and the loaded mark cleared, the
       first plan said that no candidate is judged by the mask before the
       next load, but no net of the loaded mark was in its cut list, so the
       rewired netlist would mask the first event after a reset.
     - low
     - None needed after the change of function. 1.4 adds no register, and
       the loaded mark zeroes track index and score as in 1.0.
     - Top bench run ``floor_reset`` with ``+cut`` on the 1.4 sources: a
       reset in mid-traffic, and an access on each stream in the first
       cycle after it ends
     - passed, run ``signoff_record_1_4`` (bench run ``floor_reset``)
   * - 36
     - A gate that adds its delay holds its macro's clock back by 20 to
       30 ps at SS, more into a 25 fF macro clock pin, and about 10 to
       15 ps at FF. All 777 memory input pins were hold-buffered in 1.2 and
       sit near the repair margin, with the top's worst hold at about
       +11 ps, so a bank's write data bit at +10.8 ps in 1.4 goes to 0 to
       -5 ps, and its 64 matched bits fail together. The repair of two
       banks alone needs about 140 buffers, beyond the ECO's goals.
     - high
     - Each gate takes the place of the memory's leaf clock buffer, on the
       stage above it, and is sized with that stage's driver, so that each
       macro clock pin keeps its 1.4 arrival within 3 ps at SS and FF,
       midway between early and late. A leaf buffer left without a load is
       removed, and the stage's driver may be resized.
     - The ECO's tables of the clock arrival at every macro pin and of the
       slack of every memory path, before and after, at SS and FF (run
       ``gated_eco_1_5``), and sign-off checks ``slack`` and ``clocks``
       (run ``signoff_record_1_5``)
     - met in the ECO's layout: every macro pin within 2.5 ps, the worst
       hold into a memory input at FF +6.5 ps against +7.7 ps in 1.4 (run
       ``gated_eco_1_5``); sign-off passed ``slack`` and ``clocks``, hold
       +12.7 ps at FF (run ``signoff_record_1_5``)
   * - 37
     - A mutant that ties a write gate's enable to 1 clocks the bank in
       every cycle, exactly as 1.4 did, and a test enable tied low is
       never seen, because the top's bench never raises ``test_mode``.
       Every bench run passes, and the bench stays as it was in 1.4.
     - medium
     - A checker bound into the wrappers and the macros from
       ``eco/gated/``, outside the bench's own files, checks at every edge
       that each macro clock pin pulses exactly when its port's enable or
       ``test_mode`` is high.
     - ``make egid_x28_gated-checker-fails`` (the checker fails the
       workload with a write gate held open and with the tree memory's
       test enable tied low under a raised ``test_mode``, and passes the
       intact RTL with ``test_mode`` raised), and the mutant run with the
       checker bound in
     - passed, run ``gated_function_1_5``: the checker failed each broken
       copy as required, and the mutant run with it caught 30 of 30 and 20
       of 20
   * - 38
     - With the read ports enabled in every cycle, as in a run of
       back-to-back full events, the gating saves 29.0 mW and the top reads
       191.4 mW, over the 190 mW goal. On the workload run, with one event
       every 468 cycles, it saves about 34 mW (186.3 mW).
     - medium
     - The power figure comes from the same run as 1.4's 220.35 mW, the
       workload run of the top's bench, and the configuration and the
       record name it.
     - Sign-off's power check of ``egid_x28_gated`` against ``power_mw``
       (at most 190 mW), and the power record with the run named
     - passed, 170.89 mW on the workload run against 220.35 mW for 1.4
       (runs ``signoff_record_1_5`` and ``power_1_5``)
   * - 39
     - The frozen exception named only the memories' clock pin nets and the
       gates, so the first resized driver is a changed clock-tree cell that
       fails the frozen check, while listing every candidate driver in
       advance fails on exceptions that match nothing.
     - low
     - The ECO writes each clock driver that it removed or resized into a
       generated list, ``signoff/egid_x28_gated_changed_drivers.txt``,
       which make holds to the ECO's record, and the exception and the
       goals follow that list. The other sinks of a changed stage, spare
       flip-flops included, are timed again.
     - ``make egid_x28_gated-drivers-check``, and sign-off check ``frozen``
       of ``egid_x28_gated``
     - the list names 10 removed and 8 resized drivers, each one excepted
       (run ``gated_eco_1_5``); sign-off's ``frozen`` passed with that
       exception (run ``signoff_record_1_5``)
   * - 40
     - The plan said that no other module changes, but the wrappers gain a
       ``test_mode`` port that the top must drive. Left open, the
       synthesized reference ties the gates' test enable to 0 while the
       ECO's netlist ties it to ``test_mode``, and equivalence fails on all
       19 gates.
     - low
     - The patch (``eco/gated/rtl.patch``) wires ``test_mode`` from the top
       to all ten wrapper instances.
     - Sign-off's equivalence check of ``egid_x28_gated``
     - passed, run ``signoff_record_1_5``
   * - 41
     - The kit's clock gates have clock pins of 2.13 fF, and the DC cells
       up to 5.75 fF, and two of them take the place of one leaf buffer
       with an input of 1.16 to 2.26 fF, so they load the stage above by
       two to five times the removed buffer's input. In a first layout,
       holding the arrivals at the macro pins alone moved up to 1,585
       other registers by 4 to 16 ps.
     - high
     - The gates and the driver of their stage are sized together, against
       the macro pins and the stage's other sinks, and the driver may take
       a stronger cell in its place where fillers stand beside it.
     - The table of clock arrivals at the macro pins and at the other sinks
       of each stage, before and after, in run ``gated_eco_1_5``
     - met for 52 of the 54 other sinks (within 5 ps) and every macro pin,
       run ``gated_eco_1_5``. Two leaf buffers of the stage above bank 0
       arrive 5.6 and 5.7 ps early at SS, because that driver cannot grow
       (the integration notes, section Known weaknesses)
   * - 42
     - After a reset and a finished load, with ``trk_valid`` low, four
       cluster event headers of item count 0 are accepted and take every
       cluster slot, and a load command is then offered and held. The
       timeout of row 13 runs only while a load command is pending, which
       it never is, since the command is not accepted, so ``clu_ready``
       stays low for good in releases 1.0 to 1.5.
     - high
     - From release 1.6 the timeout also runs while ``clu_ready`` is low,
       so the oldest event is dropped about 512 cycles after the fourth
       header and the load then goes ahead. Made in metal on the routed 1.5 top
       with two spare cells.
     - Top bench run ``loadwait``, which must fail on the 1.5 RTL (``make
       egid_x28_gated-loadwait-1-5``), and the timeout's edges on the 1.6
       and 1.5 RTL (``make egid_x28_gated-timeout-edges``)
     - passed, run ``timeout_edges_1_6`` (16 of 16 edges as expected,
       ``loadwait`` failing on the 1.5 RTL with 24 mismatched candidates),
       and run ``signoff_record_1_6`` (``loadwait`` on the 1.6 RTL)
   * - 43
     - Chip integration still receives the tops of releases 1.1, 1.2, 1.3
       and 1.4, whose scheduler and feeders are those of 1.0. In the case
       of row 42 they hold ``clu_ready`` low for good, although release 1.6
       mends it.
     - high
     - Releases 1.1.1 to 1.4.1 make the change of 1.6 on the routed 1.1 to
       1.4 tops, with two spare cells of group 5 on 1.3 and 1.4 and two
       cells added on filler sites on 1.1 and 1.2, which have no spares.
       Their views take the place of those of 1.1 to 1.4. The 1.0 and 1.5
       tops keep the fault and go out only as the bases of 1.1 and 1.6.
     - Top bench run ``loadwait`` of each new level, which must fail on the
       RTL of 1.1, 1.2 and 1.4 (``make LEVEL-loadwait-before``) and pass on
       the mended RTL (``make LEVEL-loadwait``), and the timeout's edges on
       both RTL families (``make egid_floor_timeout-timeout-edges
       egid_x28_scores_timeout-timeout-edges``)
     - passed, run ``timeout_mends`` (``loadwait`` failing on the RTL of
       1.1, 1.2 and 1.4 with 24 mismatched candidates each and passing on
       the mended RTL, 16 of 16 edges as expected on each family)
