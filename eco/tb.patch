diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -29,41 +29,59 @@
 --------
 
 Each run names its case with ``+case=`` and its label with ``+test=``. The
-sign-off command adds ``+period_ns`` (default 0.96).
-
-==========================================================================  ==================================================
-plusargs                                                                    purpose
-==========================================================================  ==================================================
-``+test=workload +case=tests/cases/top_workload.txt``                       one event every 468 cycles, large and small
-                                                                            events alternating, prints
-                                                                            ``FIGURE event_latency_cycles``
-``+test=backtoback +case=tests/cases/top_backtoback.txt``                   full events with no gaps, prints
-                                                                            ``FIGURE event_cycles``
-``+test=reset +case=tests/cases/top_reset.txt``                             resets in mid-event on either stream, with a
-                                                                            write pending and at event boundaries
-``+test=config +case=tests/cases/top_config.txt``                           writes, loads between events, the load timeout
-``+test=framing +case=tests/cases/top_framing.txt``                         empty, overflowing and truncated events, stray
-                                                                            words, pairing drops and saturated counts
-``+test=ties +case=tests/cases/top_ties.txt``                               equal scores across tiles and groups
-``+test=notloaded +case=tests/cases/top_notloaded.txt``                     candidates before any load has finished
-``+test=stall +case=tests/cases/top_workload.txt +seed=1 +nopace``          random valid gaps, P lines ignored
-``+test=stall +case=tests/cases/top_config.txt +seed=2``                    random valid gaps, P lines kept for the timeout
-``+test=stall +case=tests/cases/top_framing.txt +seed=3``                   random valid gaps on the framing case
-``+test=cut +case=tests/cases/top_reset.txt +cut +seed=4``                  resets that cut the last event before a reset
-                                                                            point while its pairs are still in the tiles
-``+test=directed +case=tests/cases/top_directed.txt``                       the register walk on every tile, data words after
-                                                                            a complete write packet, truncated events that
-                                                                            wait in each slot of either stream, and events
-                                                                            whose best track is 8j+5 or 8j+7 of a group
-==========================================================================  ==================================================
+sign-off command adds ``+period_ns`` (default 0.96). Release 1.1 runs the
+bench in the patched copy under ``build/egid_floor/source``, and its design
+file names the cases there.
+
+=================================================================================  ==================================================
+plusargs                                                                           purpose
+=================================================================================  ==================================================
+``+test=workload +case=tests/cases/top_workload.txt``                              one event every 468 cycles, large and small
+                                                                                   events alternating, prints
+                                                                                   ``FIGURE event_latency_cycles``
+``+test=backtoback +case=tests/cases/top_backtoback.txt``                          full events with no gaps, prints
+                                                                                   ``FIGURE event_cycles``
+``+test=reset +case=tests/cases/top_reset.txt``                                    resets in mid-event on either stream, with a
+                                                                                   write pending and at event boundaries
+``+test=config +case=tests/cases/top_config.txt``                                  writes, loads between events, the load timeout
+``+test=framing +case=tests/cases/top_framing.txt``                                empty, overflowing and truncated events, stray
+                                                                                   words, pairing drops and saturated counts
+``+test=ties +case=tests/cases/top_ties.txt``                                      equal scores across tiles and groups
+``+test=notloaded +case=tests/cases/top_notloaded.txt``                            candidates before any load has finished
+``+test=stall +case=tests/cases/top_config.txt +seed=2``                           random valid gaps, P lines kept for the timeout
+``+test=directed +case=tests/cases/top_directed.txt``                              the register walk on every tile, data words after
+                                                                                   a complete write packet, truncated events that
+                                                                                   wait in each slot of either stream, and events
+                                                                                   whose best track is 8j+5 or 8j+7 of a group
+``+test=floor_off +case=tests/cases/top_floor_off.txt +stall=30 +seed=1 +nopace``  address 99 values that leave the score floor
+                                                                                   off, with random valid gaps and P lines ignored
+``+test=floor +case=tests/cases/top_floor.txt +stall=30 +seed=3 +overlap``         floors at and one above best scores, at the
+                                                                                   limits and at ties, floor changes between
+                                                                                   back-to-back events, and framing with the floor
+                                                                                   on, with random valid gaps
+``+test=floor_reset +case=tests/cases/top_floor_reset.txt +cut +seed=4``           resets with the floor on, loads as the first
+                                                                                   word after a reset, and resets that cut the
+                                                                                   last event before a reset point while its pairs
+                                                                                   are still in the tiles
+=================================================================================  ==================================================
+
+The three runs of the score floor take the place of three runs of release
+1.0, so that the bench keeps twelve runs. The stall run on the workload case
+(seed 1, ``+nopace``) moved to ``top_floor_off``, whose first part is a
+workload of ten events. The stall run on the framing case (seed 3) moved to
+``top_floor``, which also holds empty, overflowing and truncated events, stray
+words and pairing drops. The cut run (seed 4) moved to ``top_floor_reset``,
+which follows the reset case with the floor on. The framing and reset cases
+still run without stalls and cuts.
 
 Other plusargs: ``+spread=N`` spreads the words of each ``P`` group at random
 over N cycles from its start (200 in ``workload``), ``+stall=PCT`` drops valid
 in that share of cycles (30 in runs whose label begins with ``stall``),
 ``+nopace`` ignores the ``P`` lines, ``+seed=N`` seeds the bench's own random
 generator, ``+cut`` allows resets in mid-event (see below), ``+pulse=N`` holds
-``rst_n`` low for N cycles at every reset, and ``+verbose`` prints every
-transfer and candidate.
+``rst_n`` low for N cycles at every reset, ``+overlap`` fails the run unless
+some load command is accepted while candidates of earlier events are still to
+come, and ``+verbose`` prints every transfer and candidate.
 
 The config case must keep its ``P`` lines in a stall run, because its last
 part holds the track stream silent for longer than the 512-cycle load
@@ -84,6 +102,14 @@
 - ``pass_out`` equal to ``pass_in`` of two cycles before, from the third cycle
   after power-up, random data every cycle and through every reset.
 
+The bench prints a line for every load command it sees accepted, with the
+number of candidates that the case places ahead of the command and that have
+not come out yet. A nonzero number means that the load arrived while an
+earlier event was still scored, which is what ``+overlap`` asks for. The floor
+must not change before the last candidate of such an event. The design
+asserts this itself (``floor_waits_for_open_clusters`` in ``egid``), because
+the bench does not look inside it, and a failed assertion fails the run.
+
 A word counts as transferred only in a cycle where valid and ready are both
 high. While valid is low the data inputs carry random values.
 
@@ -125,6 +151,45 @@
 ``cand_last`` words of two consecutive full events (128 tracks and 24
 clusters). The run fails above 384.
 
+Score floor cases
+-----------------
+
+The generator checks each floor case before it writes it, and stops with an
+error when a check fails.
+
+``top_floor_off`` loads image 0 with address 99 at zero, at all ones, at
+random values with bit 12 clear, with only bits 11:0 set, and with bit 12 and
+one of bits 31:13 set, each bit in turn. Bits 11:0 of the last two kinds lie
+one above a best score of the events that follow, so the floor would act if
+it were read as on. The generator runs the case a second time with the rule
+of release 1.0, which ignores address 99, and requires the same candidates
+word for word. It also requires some candidate to change if the enable
+ignored bit 12, bits 31:13 or any one of them, or if it were stuck at 1.
+
+``top_floor`` replays one event under floors at and one above several of its
+best scores, then loads an ensemble whose sixteen trees each add 127 or -128,
+so that scores of exactly -2048, 2032 and a four-way tie at -8 come out under
+floors of -2048, -2047, 2032, 2047, -8 and -7. Five full events follow back to
+back, each behind a write of image word 49 and a load, with floors at the
+first and third quartile of their best scores and once off. Every one of them
+has best scores between the two floors, so a floor that changed too early or
+too late would show. The case ends with overflowing, truncated and empty
+events and pairing drops under a floor at the median of their best scores. The
+generator requires some candidate to change for every bit of the floor
+register stuck at 0 or at 1, and for a compare by ``>`` or without sign.
+
+``top_floor_reset`` follows the reset case with the floor on. After each reset
+the candidates carry ``not_loaded`` until the next load. After one reset the
+first cluster word is a load command that reloads image 0 as it stands, so the
+floor of its word 49 judges again with no new write, and the first track word,
+an event header, is taken in the same first cycle. Another reset comes after
+image word 49 was written with a new floor, and the last one is followed by a
+load of image 1, whose floor is off. The judged events lie on both sides of
+their floor. Every reset point is preceded by an event of 128 tracks that
+follows the event ahead at once, so the cut run cuts only that event and
+never a judged one, and whichever of its candidates the cut follows, pairs of
+its later clusters are still in the tiles.
+
 Tile runs
 ---------
 
diff -ruN a/tb/egid_tb.sv b/tb/egid_tb.sv
--- a/tb/egid_tb.sv
+++ b/tb/egid_tb.sv
@@ -39,6 +39,7 @@
     int group;
     int segment;
     int offer;
+    int expects_before;
   } word_t;
 
   typedef struct packed {
@@ -99,6 +100,7 @@
   bit cut_now = 1'b0;
   int forced_pulse = 0;
   int short_pulses = 0;
+  bit need_overlap = 1'b0;
 
   // case contents
   word_t words[2][$];
@@ -134,6 +136,8 @@
   int transfers[2] = '{0, 0};
   int candidates_seen = 0;
   int events_done = 0;
+  int loads_accepted = 0;
+  int overlapped_loads = 0;
 
   // event tracking for the figures
   bit event_open[2] = '{1'b0, 1'b0};
@@ -290,6 +294,7 @@
             entry.group = group;
             entry.segment = reset_count;
             entry.offer = pace;
+            entry.expects_before = expected.size();
             if (reset_count > 0 && !first_header[stream].exists(reset_count) && entry.data[63:62] inside {2'b01, 2'b10}) begin
               first_header[stream][reset_count] = words[stream].size();
             end
@@ -401,6 +406,7 @@
     void'($value$plusargs("stall=%d", stall_pct));
     verbose = $test$plusargs("verbose");
     cut_reset = $test$plusargs("cut");
+    need_overlap = $test$plusargs("overlap");
     void'($value$plusargs("pulse=%d", forced_pulse));
     if ($test$plusargs("nopace")) begin
       paced = 1'b0;
@@ -435,6 +441,9 @@
         fail("no event latency was measured");
       end
     end
+    if (need_overlap) begin
+      check(overlapped_loads > 0, "no load command was accepted while candidates of earlier events were still to come");
+    end
     if (test_name == "backtoback") begin
       if (interval_count > 0) begin
         $display("FIGURE event_cycles %0d", worst_interval);
@@ -444,6 +453,8 @@
         fail("no two consecutive full events were seen");
       end
     end
+    $display("%s: %0d load commands accepted, %0d of them while earlier events were still scored", test_name,
+             loads_accepted, overlapped_loads);
     $display("%s: %0d checks passed, %0d failed", test_name, checks_passed, checks_failed);
     if (checks_failed == 0) begin
       $display("BENCH PASS");
@@ -482,6 +493,17 @@
     endcase
   endfunction
 
+  // Count a load command, and whether candidates that the case places ahead of it are still to come
+  function automatic void note_load(int expects_before);
+    int waiting = expects_before - expect_position;
+    loads_accepted++;
+    if (waiting > 0) begin
+      overlapped_loads++;
+    end
+    $display("cycle %0d: load command accepted, %0d earlier candidates still to come", cycle - 1,
+             waiting > 0 ? waiting : 0);
+  endfunction
+
   // Drop the bench's view of events at a reset
   function automatic void forget_events();
     event_open = '{1'b0, 1'b0};
@@ -714,6 +736,9 @@
                    position[stream], word, rst_n);
         end
         note_transfer(stream, word, started ? cycle - 1 : -1);
+        if (stream == CLU && word[63:60] == 4'b1001) begin
+          note_load(words[stream][position[stream]].expects_before);
+        end
         position[stream]++;
       end
     end
