diff -ruN a/model/egid_model.py b/model/egid_model.py
--- a/model/egid_model.py
+++ b/model/egid_model.py
@@ -431,6 +431,7 @@
         self.floor = None
         self.load_serial = 0
         self.load_after = False
+        self.holds_slot = True
 
     def add(self, word):
         self.received += 1
@@ -464,11 +465,14 @@
 class Top:
     """Event-level behaviour of egid, fed word by word on each stream.
 
-    With score_floor false the top follows release 1.0, which ignores load address 99."""
+    With score_floor false the top follows release 1.0, which ignores load address 99. With
+    held_timeout false it follows releases 1.0 to 1.5, where a cluster event times out only
+    ahead of an accepted load command."""
 
-    def __init__(self, num_trees, score_floor=True):
+    def __init__(self, num_trees, score_floor=True, held_timeout=True):
         self.num_trees = num_trees
         self.score_floor = score_floor
+        self.held_timeout = held_timeout
         self.memory = [None] * MEMORY_WORDS
         self.candidates = []
         self.issued_pairs = 0
@@ -490,6 +494,8 @@
         self.write = None
         self.waiting = {"track": collections.deque(), "cluster": collections.deque()}
         self.paired = collections.deque()
+        self.slots = collections.deque(maxlen=NUM_SLOTS)
+        self.blocked = collections.deque()
         self.lost = {"track": 0, "cluster": 0}
         self.ensemble = None
         self.load_serial = 0
@@ -509,6 +515,8 @@
                 raise CaseError(f"reset with {held} {stream} events held, so words ahead of it may wait")
         if self.load_unsettled and self.words_after_load:
             raise CaseError("reset while cluster words wait behind an unfinished load")
+        if self.blocked:
+            raise CaseError("reset while cluster words wait for a held slot")
 
     # stream input
 
@@ -517,14 +525,31 @@
         if self.timeout_pending():
             self.track_words_while_pending += 1
             if self.track_words_while_pending > TIMEOUT_CYCLES // 2:
-                raise CaseError("track header of a cluster event ahead of a load is too far behind")
+                raise CaseError("track header of a cluster event that holds a load or the stream is too far behind")
         self._stream_word("track", word)
+        self._take_blocked()
 
     def cluster_word(self, word):
         if self.load_unsettled:
             self.words_after_load += 1
+
+        # Ready falls for every word while the slot in turn is held, so later words queue behind.
+        if self.blocked or self.slot_held():
+            self.blocked.append(word)
+            return
         self._stream_word("cluster", word)
 
+    def slot_held(self):
+        """Does the next cluster header find its slot, that of the event four headers back, held?
+
+        An event whose candidates the model has given frees its slot by itself within one event's
+        issue, so only an event that still waits for pairing or for its words holds it."""
+        return len(self.slots) == NUM_SLOTS and self.slots[0].holds_slot
+
+    def _take_blocked(self):
+        while self.blocked and not self.slot_held():
+            self._stream_word("cluster", self.blocked.popleft())
+
     def _stream_word(self, stream, word):
         kind = word_type(word)
 
@@ -566,6 +591,7 @@
             event.ensemble = self.ensemble
             event.floor = self.floor
             event.load_serial = self.load_serial
+            self.slots.append(event)
         self.waiting[stream].append(event)
         if not event.complete:
             self.current[stream] = event
@@ -619,6 +645,7 @@
     def _drop(self, stream):
         event = self.waiting[stream].popleft()
         event.dropped = True
+        event.holds_slot = False
         self.lost[stream] = min(self.lost[stream] + 1, LOST_LIMIT)
 
     def _resolve(self):
@@ -644,6 +671,7 @@
             self.track_words_while_pending = 0
 
     def _output(self, event):
+        event.clusters.holds_slot = False
         tracks = event.tracks.items
         clusters = event.clusters.items
         ensemble = event.clusters.ensemble
@@ -688,14 +716,18 @@
     # timeout
 
     def timeout_pending(self):
+        """Is the timer running on the oldest cluster event, ahead of a load or in a held slot?"""
         clusters = self.waiting["cluster"]
-        return bool(clusters) and clusters[0].load_after and not self.waiting["track"]
+        if not clusters or self.waiting["track"]:
+            return False
+        return clusters[0].load_after or (self.held_timeout and self.slot_held())
 
     def timeout(self):
         """Apply the 512-cycle timeout after a track-stream silence known to exceed it."""
         if self.timeout_pending():
             self._drop("cluster")
             self._resolve()
+            self._take_blocked()
 
 
 # case files
@@ -716,16 +748,19 @@
     last_cycle = 0
     for item in items:
         kind = item[0]
-        # fire the timeout only where the silence is certain to exceed it
+        # Fire each timeout only where its own share of the silence is certain to exceed it. A
+        # timeout can free a slot or end the events ahead of a load, and so start the next one.
         if kind == "P":
             gap = item[1] - last_cycle
             last_cycle = item[1]
-            if top.timeout_pending():
-                if gap < SURE_SILENCE_CYCLES:
-                    raise CaseError(f"P {item[1]}: timeout may or may not fire after {gap} cycles")
+            silence = gap
+            fired = 0
+            while top.timeout_pending():
+                if silence < SURE_SILENCE_CYCLES:
+                    raise CaseError(f"P {item[1]}: timeout {fired + 1} may or may not fire after {gap} cycles")
+                silence -= SURE_SILENCE_CYCLES
                 top.timeout()
-                if top.timeout_pending():
-                    raise CaseError(f"P {item[1]}: a second timeout would be needed")
+                fired += 1
         elif kind == "T":
             top.track_word(item[1])
         elif kind == "C":
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -12,6 +12,9 @@
 
 CASES_DIR = os.path.join(model.REPO_ROOT, "tests", "cases")
 TITLE = "# Generated by model/gen_cases.py from fixed seeds. Do not edit: change the generator and rerun it."
+# The held stream's cases carry their own title, which the 1.0 generator's check leaves alone.
+TIMEOUT_TITLE = ("# Generated by model/gen_cases.py with eco/timeout/floor/model.patch from fixed seeds. "
+                 "Do not edit: change the generator and rerun it.")
 EVENT_SPACING = 468
 CROSSING_STEP = 18
 EVENT_WINDOW = 200
@@ -969,8 +972,8 @@
         raise model.CaseError(f"{name}: no candidate shows {', '.join(missed)}")
 
 
-def release_candidates(items, num_trees, score_floor):
-    top = model.Top(num_trees, score_floor=score_floor)
+def release_candidates(items, num_trees, score_floor, held_timeout=True):
+    top = model.Top(num_trees, score_floor=score_floor, held_timeout=held_timeout)
     return [item for item in model.run_top_case(items, num_trees, top=top)[0] if item[0] == "E"]
 
 
@@ -1281,6 +1284,57 @@
     return case
 
 
+# held cluster stream (releases 1.1.1 to 1.3.1)
+
+def case_loadwait(seed):
+    case = TopCase(seed)
+    physics = case.physics
+    rng = case.rng
+    num_trees = model.read_num_trees()
+    first = realistic_ensemble(rng, physics)
+    second = realistic_ensemble(rng, physics)
+    cycle = 0
+
+    case.at(cycle)
+    case.write_image(0, first)
+    case.write_image(1, second)
+    case.load(0)
+
+    cycle += 2 * EVENT_SPACING
+    case.at(cycle)
+    case.note("cluster events bx 10 to 13, item count 0 and no tracks, take the four cluster slots")
+    for bx in (10, 11, 12, 13):
+        case.cluster_header(bx, 0)
+    case.note("load image 1, held with every later cluster word while bx 10 holds the slot in turn")
+    case.cluster(model.load_header(1, case.filler()))
+
+    case.note("track stream silent: bx 10 times out on the held stream, bx 11 to 13 ahead of the load")
+    cycle += 4 * model.SURE_SILENCE_CYCLES
+    case.at(cycle)
+    case.note("late track event bx 13, older than the next cluster event and dropped")
+    case.track_event(13, physics.event(3, 0)[0])
+
+    cycle += EVENT_SPACING
+    case.at(cycle)
+    tracks, clusters = physics.event(model.MAX_TRACKS, model.MAX_CLUSTERS)
+    if best_pairs(first, tracks, clusters, num_trees) == best_pairs(second, tracks, clusters, num_trees):
+        raise model.CaseError("loadwait: images 0 and 1 give the same best tracks for bx 21")
+    case.note("event bx 21: 128 tracks, 24 clusters, image 1, four cluster events and one track event lost")
+    case.track_event(21, tracks)
+    case.cluster_event(21, clusters)
+
+    # check the drops, and that the rule of releases 1.0 to 1.5 gives other candidates
+    new = release_candidates(case.items, num_trees, True)
+    old = release_candidates(case.items, num_trees, True, held_timeout=False)
+    fields = [model.decode_candidate(item[1]) for item in new]
+    if [(field["bx"], field["lost_clu"], field["lost_trk"]) for field in fields] != [(21, 4, 1)] * len(clusters):
+        raise model.CaseError("loadwait: the candidates of bx 21 do not carry 4 lost cluster events and 1 track event")
+    if not any(model.decode_candidate(item[1])["bx"] == 13 for item in old) or old == new:
+        raise model.CaseError("loadwait: the rule of releases 1.0 to 1.5 does not pair bx 13")
+    case.note("the generator found that the rule of releases 1.0 to 1.5 pairs bx 13 and gives other candidates")
+    return case
+
+
 TOP_CASES = (
     ("workload", case_workload, 101),
     ("backtoback", case_backtoback, 102),
@@ -1293,7 +1347,9 @@
     ("floor_off", case_floor_off, 109),
     ("floor", case_floor, 110),
     ("floor_reset", case_floor_reset, 111),
+    ("loadwait", case_loadwait, 112),
 )
+CASE_TITLES = {"loadwait": TIMEOUT_TITLE}
 
 
 def check_event_windows(name, items):
@@ -1316,7 +1372,7 @@
         check_event_windows(name, case.items)
     coverage = Coverage(num_trees)
     result, top = model.run_top_case(case.items, num_trees, coverage.add_event)
-    lines = [TITLE, f"# top case {name}, seed {seed}, NUM_TREES {num_trees}"]
+    lines = [CASE_TITLES.get(name, TITLE), f"# top case {name}, seed {seed}, NUM_TREES {num_trees}"]
     lines += [model.format_top_item(item) for item in result]
     last_p = max([item[1] for item in result if item[0] == "P"] or [0])
     after = {"T": 0, "C": 0}
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -365,6 +365,136 @@
         with self.assertRaises(model.CaseError):
             model.run_top_case(items + [("P", 700)] + late, self.num_trees)
 
+    # held cluster stream (releases 1.1.1 to 1.3.1)
+
+    def fill_slots(self, first_clusters=()):
+        self.load()
+        self.clusters(10, list(first_clusters))
+        for bx in (11, 12, 13):
+            self.clusters(bx, [])
+
+    def held_items(self, gap):
+        """Four trackless cluster events and a load behind them, then a late track event bx 13
+        and event bx 21 after a track-stream silence of gap cycles."""
+        items = [("P", 0)] + [("C", word) for word in write_words(0, ensemble_image(self.ensemble))]
+        items += [("C", model.load_header(0)), ("P", 1000)]
+        items += [("C", model.event_header(bx, 0)) for bx in (10, 11, 12, 13)]
+        items += [("C", model.load_header(0)), ("P", 1000 + gap)]
+        items += [("T", model.event_header(13, 1)), ("T", plain_track()), ("T", model.event_header(21, 1)),
+                  ("T", plain_track()), ("C", model.event_header(21, 1)), ("C", plain_cluster())]
+        return items
+
+    def lost_counts(self, result):
+        fields = [model.decode_candidate(item[1]) for item in result if item[0] == "E"]
+        return [(f["bx"], f["lost_trk"], f["lost_clu"]) for f in fields]
+
+    def test_held_stream_times_out_and_takes_the_load(self):
+        self.fill_slots()
+        self.top.cluster_word(model.load_header(0))
+        self.top.cluster_word(model.event_header(21, 0))
+        self.assertEqual(len(self.top.blocked), 2)
+        self.assertEqual(self.top.loads, 1)
+        self.assertTrue(self.top.timeout_pending())
+        self.top.timeout()
+        self.assertEqual(len(self.top.blocked), 0)
+        self.assertEqual(self.top.loads, 2)
+        self.assertEqual(self.top.lost["cluster"], 1)
+        waiting = self.top.waiting["cluster"]
+        self.assertEqual([(event.bx, event.load_after) for event in waiting],
+                         [(11, True), (12, True), (13, True), (21, False)])
+
+    def test_held_stream_under_the_old_rule_waits_for_a_track_header(self):
+        self.top = model.Top(self.num_trees, held_timeout=False)
+        self.fill_slots()
+        self.top.cluster_word(model.load_header(0))
+        self.assertFalse(self.top.timeout_pending())
+        self.tracks(13, [])
+        self.assertEqual(len(self.top.blocked), 0)
+        self.assertEqual(self.top.loads, 2)
+        self.assertEqual([(r[0]["bx"], r[0]["lost_clu"], r[0]["empty"]) for r in self.out()], [(13, 3, 1)])
+
+    def test_track_header_in_time_pairs(self):
+        self.fill_slots([plain_cluster()])
+        self.top.cluster_word(model.load_header(0))
+        self.assertEqual(len(self.top.blocked), 1)
+        for _ in range(3):
+            self.top.track_word(plain_track())
+        self.tracks(10, [plain_track()])
+        self.assertEqual(len(self.top.blocked), 0)
+        self.assertEqual(self.top.loads, 2)
+        fields = self.out()[0][0]
+        self.assertEqual((fields["bx"], fields["match"], fields["lost_clu"]), (10, 1, 0))
+
+    def test_track_header_far_behind_a_held_stream_is_refused(self):
+        self.fill_slots()
+        self.top.cluster_word(model.load_header(0))
+        for _ in range(model.TIMEOUT_CYCLES // 2):
+            self.top.track_word(plain_track())
+        with self.assertRaises(model.CaseError):
+            self.tracks(10, [])
+
+    def test_only_a_slot_ahead_of_its_issue_holds_the_stream(self):
+        self.load()
+        self.tracks(10, [plain_track()])
+        self.clusters(10, [plain_cluster()])
+        for bx in (11, 12, 13, 14):
+            self.clusters(bx, [])
+        self.assertEqual(len(self.top.blocked), 0)
+        self.assertEqual(len(self.out()), 1)
+        self.top = model.Top(self.num_trees)
+        self.tracks(10, [plain_track()], count=3)
+        self.clusters(10, [plain_cluster()])
+        for bx in (11, 12, 13):
+            self.clusters(bx, [])
+        self.top.cluster_word(model.event_header(14, 0))
+        self.assertEqual(len(self.top.blocked), 1)
+        # the held stream times the oldest waiting event, bx 11, not the paired bx 10
+        self.assertTrue(self.top.timeout_pending())
+        self.top.track_word(plain_track())
+        self.top.track_word(plain_track())
+        self.assertEqual(len(self.top.blocked), 0)
+        self.assertEqual(self.out()[0][0]["bx"], 10)
+
+    def test_held_stream_without_words_drops_one_event(self):
+        items = self.held_items(0)[:-8] + [("P", 2600), ("T", model.event_header(13, 0))]
+        result, top = model.run_top_case(items, self.num_trees)
+        self.assertEqual(self.lost_counts(result), [(13, 0, 3)])
+        self.assertEqual(top.loads, 1)
+        with self.assertRaises(model.CaseError):
+            model.run_top_case(items[:-2] + [("P", 1700), ("T", model.event_header(13, 0))], self.num_trees)
+
+    def test_ambiguous_gap_is_refused(self):
+        for gap in (700, 1600, 4 * model.SURE_SILENCE_CYCLES - 1):
+            with self.assertRaises(model.CaseError):
+                model.run_top_case(self.held_items(gap), self.num_trees)
+
+    def test_several_timeouts_in_one_gap(self):
+        result, top = model.run_top_case(self.held_items(4 * model.SURE_SILENCE_CYCLES), self.num_trees)
+        self.assertEqual(self.lost_counts(result), [(21, 1, 4)])
+        self.assertEqual(top.loads, 2)
+        old = model.Top(self.num_trees, held_timeout=False)
+        result, _ = model.run_top_case(self.held_items(4 * model.SURE_SILENCE_CYCLES), self.num_trees, top=old)
+        self.assertEqual(self.lost_counts(result), [(13, 0, 3), (21, 0, 0)])
+
+    def test_loadwait_case_drops(self):
+        num_trees = model.read_num_trees()
+        seed = {name: seed for name, _, seed in gen_cases.TOP_CASES}["loadwait"]
+        items = gen_cases.case_loadwait(seed).items
+        scored = []
+        result, top = model.run_top_case(items, num_trees, lambda ensemble, *_: scored.append(ensemble))
+        fields = [model.decode_candidate(item[1]) for item in result if item[0] == "E"]
+        self.assertEqual(len(fields), model.MAX_CLUSTERS)
+        self.assertEqual({(f["bx"], f["lost_trk"], f["lost_clu"], f["not_loaded"]) for f in fields},
+                         {(21, 1, 4, 0)})
+        self.assertEqual([item[2] for item in result if item[0] == "E"][-1], True)
+        image_1 = model.Ensemble.from_image(top.memory[model.IMAGE_WORDS:], num_trees)
+        self.assertEqual(len(scored), 1)
+        self.assertEqual([tree.nodes for tree in scored[0].trees], [tree.nodes for tree in image_1.trees])
+        old = model.Top(num_trees, held_timeout=False)
+        result, _ = model.run_top_case(items, num_trees, top=old)
+        self.assertEqual(self.lost_counts(result)[0], (13, 0, 3))
+        self.assertEqual(set(self.lost_counts(result)[1:]), {(21, 0, 0)})
+
 
 class ScoreFloor(unittest.TestCase):
     def setUp(self):
