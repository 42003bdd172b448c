diff -ruN a/model/egid_model.py b/model/egid_model.py
--- a/model/egid_model.py
+++ b/model/egid_model.py
@@ -19,6 +19,8 @@
 SETTING_WINDOW_ADDR = 96
 SETTING_CHI2_ADDR = 97
 SETTING_HITS_ADDR = 98
+SETTING_FLOOR_ADDR = 99
+FLOOR_ENABLE_BIT = 12
 TIMEOUT_CYCLES = 512
 
 TYPE_ITEM = 0
@@ -160,6 +162,24 @@
     return min(q, 1023)
 
 
+# score floor
+
+def floor_word(floor):
+    """Load word 99 that enables this floor."""
+    return 1 << FLOOR_ENABLE_BIT | to_unsigned(floor, 12)
+
+
+def score_floor(word):
+    """Return the signed floor that load word 99 sets, or None when it leaves the floor off."""
+    if word is None or field(word, 31, FLOOR_ENABLE_BIT) != 1:
+        return None
+    return to_signed(field(word, 11, 0), 12)
+
+
+def passes_floor(score, floor):
+    return floor is None or score >= floor
+
+
 # ensemble and feature settings
 
 class Settings:
@@ -200,11 +220,14 @@
 
 
 class Ensemble:
-    """Trees and feature settings as the tiles hold them after a load."""
+    """Trees and feature settings as the tiles hold them after a load, with load word 99.
 
-    def __init__(self, trees, settings):
+    A floor word of None leaves address 99 to the filler of load_words."""
+
+    def __init__(self, trees, settings, floor_word=None):
         self.trees = list(trees)
         self.settings = settings
+        self.floor_word = floor_word
 
     @classmethod
     def from_load_words(cls, words, num_trees):
@@ -230,7 +253,7 @@
         settings = Settings(field(window, 11, 0), field(window, 27, 16),
                             (field(chi2, 9, 0), field(chi2, 19, 10), field(chi2, 29, 20)),
                             (field(hits, 3, 0), field(hits, 7, 4)))
-        return cls(trees, settings)
+        return cls(trees, settings, words[SETTING_FLOOR_ADDR])
 
     def load_words(self, filler=None):
         """Encode as the 128 load-bus words; filler(bits) supplies ignored bits when given."""
@@ -255,8 +278,14 @@
                                     | to_unsigned(s.chi2_edges[2], 10) << 20 | spare(2) << 30)
         words[SETTING_HITS_ADDR] = (to_unsigned(s.hits_mins[0], 4) | to_unsigned(s.hits_mins[1], 4) << 4
                                     | spare(24) << 8)
+        if self.floor_word is not None:
+            words[SETTING_FLOOR_ADDR] = to_unsigned(self.floor_word, 32)
         return words
 
+    def with_floor(self, word):
+        """The same trees and settings with another load word 99."""
+        return Ensemble(self.trees, self.settings, word)
+
     def image(self, filler=None):
         words = self.load_words(filler)
         return [words[2 * w] | words[2 * w + 1] << 32 for w in range(IMAGE_WORDS)]
@@ -399,6 +428,7 @@
         self.complete = count == 0
         self.dropped = False
         self.ensemble = None
+        self.floor = None
         self.load_serial = 0
         self.load_after = False
 
@@ -428,21 +458,33 @@
         return self.tracks.complete and self.clusters.complete
 
 
+FLOOR_UNDEFINED = "undefined"
+
+
 class Top:
-    """Event-level behaviour of egid, fed word by word on each stream."""
+    """Event-level behaviour of egid, fed word by word on each stream.
 
-    def __init__(self, num_trees):
+    With score_floor false the top follows release 1.0, which ignores load address 99."""
+
+    def __init__(self, num_trees, score_floor=True):
         self.num_trees = num_trees
+        self.score_floor = score_floor
         self.memory = [None] * MEMORY_WORDS
         self.candidates = []
         self.issued_pairs = 0
         self.loads = 0
         self.observer = None
+        # The floor register has no reset and is undefined until the first load.
+        self.floor = FLOOR_UNDEFINED
+        self.load_unsettled = False
         self.reset(check=False)
 
     def reset(self, check=True):
         if check:
             self._check_reset_point()
+        # The floor keeps its value, except where the reset may cut a copy before or after address 99.
+        if self.load_unsettled:
+            self.floor = FLOOR_UNDEFINED
         self.seeking = {"track": True, "cluster": True}
         self.current = {"track": None, "cluster": None}
         self.write = None
@@ -522,6 +564,7 @@
         event = StreamEvent(field(word, 43, 32), field(word, 7, 0), limit)
         if stream == "cluster":
             event.ensemble = self.ensemble
+            event.floor = self.floor
             event.load_serial = self.load_serial
         self.waiting[stream].append(event)
         if not event.complete:
@@ -555,6 +598,7 @@
             self.ensemble = Ensemble.from_image(words, self.num_trees)
         except ValueError as error:
             raise CaseError(f"load of image {image}: {error}") from None
+        self.load_floor(self.ensemble.floor_word)
         self.loads += 1
         self.load_serial += 1
         for event in self.waiting["cluster"]:
@@ -564,6 +608,12 @@
         self.load_unsettled = True
         self.words_after_load = 0
 
+    def load_floor(self, word):
+        """Set the floor register from load word 99."""
+        self.floor = score_floor(word) if self.score_floor else None
+
+    floor_compare = staticmethod(passes_floor)
+
     # pairing and output
 
     def _drop(self, stream):
@@ -597,6 +647,9 @@
         tracks = event.tracks.items
         clusters = event.clusters.items
         ensemble = event.clusters.ensemble
+        floor = event.clusters.floor
+        if ensemble is not None and floor is FLOOR_UNDEFINED:
+            raise CaseError("a loaded event would be judged by an undefined floor")
         common = {
             "bx": event.tracks.bx,
             "lost_tracks": event.lost_tracks,
@@ -622,6 +675,9 @@
             best = None
             if ensemble is not None:
                 best = best_track([pair_result(ensemble, track, cluster) for track in tracks])
+            # a best pair below the floor reads as no pair at all
+            if best is not None and not self.floor_compare(best[1], floor):
+                best = None
             if best is None:
                 word = candidate_word(cluster=index, energy=energy, **common)
             else:
@@ -647,12 +703,14 @@
 SURE_SILENCE_CYCLES = 1500
 
 
-def run_top_case(items, num_trees, observer=None):
+def run_top_case(items, num_trees, observer=None, top=None):
     """Feed ('P', cycle), ('T', word), ('C', word), ('R',) and ('#', text) items to the model.
 
     Returns the items with ('E', word, last) items placed after the input that produced them.
+    A top made beforehand, such as one of release 1.0, may be given in place of the default.
     """
-    top = Top(num_trees)
+    if top is None:
+        top = Top(num_trees)
     top.observer = observer
     result = []
     last_cycle = 0
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -249,6 +249,12 @@
         self.note(f"load image {image}")
         self.cluster(model.load_header(image, self.filler()))
 
+    def write_floor(self, image, ensemble, word):
+        """Write image word 49 alone, whose high half is load address 99."""
+        self.note(f"write image {image} word {FLOOR_IMAGE_WORD}, address 99 = {word:08x}")
+        words = ensemble.with_floor(word).image(self.rng.getrandbits)
+        self.write(model.IMAGE_WORDS * image + FLOOR_IMAGE_WORD, words[FLOOR_IMAGE_WORD:FLOOR_IMAGE_WORD + 1])
+
 
 def next_bx(bx, step=CROSSING_STEP):
     return (bx + step) % model.ORBIT_CROSSINGS
@@ -864,6 +870,417 @@
     return case
 
 
+# score floor (release 1.1)
+
+FLOOR_IMAGE_WORD = model.SETTING_FLOOR_ADDR // 2
+GRADE_STEP = 100
+
+
+def best_pairs(ensemble, tracks, clusters, num_trees):
+    """Best (index, score) of each kept cluster by the rule of release 1.0, None without a valid pair."""
+    view = model.Ensemble(ensemble.trees[:num_trees], ensemble.settings)
+    return [model.best_track([model.pair_result(view, track, cluster) for track in tracks[:model.MAX_TRACKS]])
+            for cluster in clusters[:model.MAX_CLUSTERS]]
+
+
+def best_scores(ensemble, tracks, clusters, num_trees):
+    return [best[1] for best in best_pairs(ensemble, tracks, clusters, num_trees) if best is not None]
+
+
+def graded_ensemble(settings):
+    """Tree t adds 127 when the track's pt feature reaches GRADE_STEP * (t + 1), else -128, so
+    that a track whose feature passes k of the 16 thresholds scores exactly 255 k - 2048."""
+    trees = [model.Tree([(5, GRADE_STEP * (t + 1))] * 7, [-128] * 4 + [127] * 4) for t in range(model.MAX_TREES)]
+    return model.Ensemble(trees, settings)
+
+
+def graded_track(passes, eta, phi):
+    feature = GRADE_STEP * passes + GRADE_STEP // 2
+    return model.track_word(4 * feature, eta, phi, 50, 6, 0)
+
+
+def floor_register(word):
+    """The 13 bits that the floor register takes from load word 99, the enable above the floor."""
+    enable = int(model.field(word, 31, model.FLOOR_ENABLE_BIT) == 1)
+    return enable << 12 | model.field(word, 11, 0)
+
+
+def register_faults():
+    """Reads of load word 99 with one bit of the floor register stuck."""
+    faults = []
+    for bit in range(13):
+        for stuck in (0, 1):
+            def read(word, bit=bit, stuck=stuck):
+                register = floor_register(word) & ~(1 << bit) | stuck << bit
+                return model.to_signed(register, 12) if register >> 12 & 1 else None
+            name = "enable" if bit == 12 else f"floor bit {bit}"
+            faults.append((f"{name} stuck at {stuck}", read, None))
+    return faults
+
+
+def enable_faults():
+    """Reads of load word 99 whose enable leaves out bit 12, bits 31:13 or one of them."""
+    def ignoring(bits):
+        def read(word):
+            forced = word | (bits & 1 << model.FLOOR_ENABLE_BIT)
+            return model.score_floor(forced & ~(bits & model.mask(31, 13)))
+        return read
+    faults = [("bit 12 ignored", ignoring(1 << 12), None),
+              ("bits 31:13 ignored", ignoring(model.mask(31, 13)), None)]
+    faults += [(f"bit {bit} ignored", ignoring(1 << bit), None) for bit in range(13, 32)]
+    return faults
+
+
+def compare_faults():
+    return [("floor compared with >", None, lambda score, floor: floor is None or score > floor),
+            ("floor compared unsigned", None,
+             lambda score, floor: floor is None or model.to_unsigned(score, 12) >= model.to_unsigned(floor, 12))]
+
+
+class FloorRecord:
+    """Best scores of every loaded event with the load word 99 that judges it."""
+
+    def __init__(self):
+        self.events = []
+
+    def add_event(self, ensemble, tracks, clusters):
+        if ensemble is not None:
+            scores = [best[1] for best in best_pairs(ensemble, tracks, clusters, len(ensemble.trees))
+                      if best is not None]
+            self.events.append((ensemble.floor_word, scores))
+
+    def shows(self, read, compare):
+        """Would a top that reads word 99 or compares by these rules give another candidate?"""
+        compare = compare or model.passes_floor
+        for word, scores in self.events:
+            floor = model.score_floor(word)
+            other = read(word) if read else floor
+            if any(model.passes_floor(score, floor) != compare(score, other) for score in scores):
+                return True
+        return False
+
+
+def check_floor_faults(name, items, num_trees, faults):
+    """Stop unless every wrong floor rule changes some candidate of the case."""
+    record = FloorRecord()
+    model.run_top_case(items, num_trees, record.add_event)
+    missed = [text for text, read, compare in faults if not record.shows(read, compare)]
+    if missed:
+        raise model.CaseError(f"{name}: no candidate shows {', '.join(missed)}")
+
+
+def release_candidates(items, num_trees, score_floor):
+    top = model.Top(num_trees, score_floor=score_floor)
+    return [item for item in model.run_top_case(items, num_trees, top=top)[0] if item[0] == "E"]
+
+
+def case_floor_off(seed):
+    case = TopCase(seed)
+    physics = case.physics
+    rng = case.rng
+    num_trees = model.read_num_trees()
+    ensemble = realistic_ensemble(rng, physics)
+    cycle = 0
+    bx = 2700
+
+    def period():
+        nonlocal cycle
+        cycle += EVENT_SPACING
+        case.at(cycle)
+
+    def events(count):
+        """Draw events, large and small in turn, the small ones with few tracks so that some
+        best scores are negative."""
+        drawn = []
+        for index in range(count):
+            if index % 2:
+                drawn.append(physics.event(rng.randint(2, 8), rng.randint(8, 24)))
+            else:
+                drawn.append(physics.event(rng.randint(40, 128), rng.randint(4, 24)))
+        return drawn
+
+    def play(drawn, text):
+        nonlocal bx
+        for tracks, clusters in drawn:
+            period()
+            case.note(f"event bx {bx}: {len(tracks)} tracks, {len(clusters)} clusters, {text}")
+            case.track_event(bx, tracks)
+            case.cluster_event(bx, clusters)
+            bx = next_bx(bx)
+
+    def disabled_word(drawn, upper):
+        """Bits 11:0 set one step above a best score, so that a floor taken from them would act."""
+        scores = [score for tracks, clusters in drawn for score in best_scores(ensemble, tracks, clusters, num_trees)]
+        return upper | model.to_unsigned(rng.choice(scores) + 1, 12)
+
+    case.at(cycle)
+    case.note("address 99 at zero, then one period after another as in the workload")
+    case.write_image(0, ensemble.with_floor(0))
+    case.load(0)
+    play(events(10), "address 99 zero")
+
+    case.write_floor(0, ensemble, 0xFFFFFFFF)
+    case.load(0)
+    play(events(3), "address 99 all ones")
+
+    for _ in range(3):
+        word = rng.getrandbits(32) & ~(1 << model.FLOOR_ENABLE_BIT)
+        case.write_floor(0, ensemble, word)
+        case.load(0)
+        play(events(2), "address 99 random, bit 12 clear")
+
+    drawn = events(2)
+    case.write_floor(0, ensemble, disabled_word(drawn, 0))
+    case.load(0)
+    play(drawn, "address 99 with only bits 11:0 set")
+
+    for bit in range(13, 32):
+        drawn = events(1)
+        case.write_floor(0, ensemble, disabled_word(drawn, 1 << bit | 1 << model.FLOOR_ENABLE_BIT))
+        case.load(0)
+        play(drawn, f"address 99 with bit 12 and bit {bit} set")
+
+    floor_on = release_candidates(case.items, num_trees, True)
+    release_1_0 = release_candidates(case.items, num_trees, False)
+    for number, (mine, theirs) in enumerate(zip(floor_on, release_1_0)):
+        if mine != theirs:
+            raise model.CaseError(f"floor_off: candidate {number} is {mine[1]:016x}, "
+                                  f"release 1.0 gives {theirs[1]:016x}")
+    if len(floor_on) != len(release_1_0):
+        raise model.CaseError(f"floor_off: {len(floor_on)} candidates, release 1.0 gives {len(release_1_0)}")
+    check_floor_faults("floor_off", case.items, num_trees,
+                       enable_faults() + [fault for fault in register_faults() if fault[0] == "enable stuck at 1"])
+    case.note(f"the generator found all {len(floor_on)} candidates equal to those of release 1.0")
+    return case
+
+
+def case_floor(seed):
+    case = TopCase(seed)
+    physics = case.physics
+    rng = case.rng
+    num_trees = model.read_num_trees()
+    ensemble = realistic_ensemble(rng, physics)
+    bx = 400
+
+    def event(tracks, clusters, text, track_count=None, cluster_count=None):
+        nonlocal bx
+        case.note(f"event bx {bx}: {text}")
+        case.track_event(bx, tracks, track_count)
+        case.cluster_event(bx, clusters, cluster_count)
+        bx = next_bx(bx)
+
+    def floor(image, chosen, source=ensemble):
+        case.write_floor(image, source, model.floor_word(chosen))
+        case.load(image)
+
+    # Replay one event under floors at and one above each distinct best score.
+    tracks, clusters = physics.event(12, 10)
+    scores = sorted(set(best_scores(ensemble, tracks, clusters, num_trees)))
+    chosen = sorted({scores[0], scores[-1]} | set(rng.sample(scores, min(4, len(scores)))))
+    case.write_image(0, ensemble.with_floor(model.floor_word(chosen[0])))
+    for score in chosen:
+        for step in (0, 1):
+            floor(0, score + step)
+            event(tracks, clusters, f"floor {score + step}, the best of one cluster is {score}")
+
+    # Graded scores: 255 k - 2048 for a track that passes k thresholds.
+    settings = model.Settings(200, 200, (40, 120, 300), (5, 7))
+    graded = graded_ensemble(settings)
+    near = model.cluster_word(900, 100, 300, 10, 20, 5)
+    far = model.cluster_word(900, 1300, 300, 10, 20, 5)
+    level = {k: model.clamp(sum(127 if k > t else -128 for t in range(num_trees)), -2048, 2047)
+             for k in range(model.MAX_TREES + 1)}
+    sets = (
+        ("every track at the lowest score", [0, 0, 0]),
+        ("the highest score at tracks 1 and 3", [3, 16, 9, 16]),
+        (f"a tie at {level[8]} at tracks 1, 3, 4 and 9", [5, 8, 2, 8, 8, 1, 7, 3, 6, 8]),
+    )
+    case.write_image(1, graded.with_floor(0))
+    for chosen in (-2048, level[0] + 1, level[16], 2047, level[8], level[8] + 1):
+        floor(1, chosen, graded)
+        for text, passes in sets:
+            event([graded_track(k, 100, 300) for k in passes], [near, far],
+                  f"floor {chosen}, {text}, the second cluster without a pair in window")
+
+    # Back-to-back full events, each judged by the floor of the load ahead of it. The load
+    # between two of them is accepted while the earlier one is still scored.
+    drawn = [physics.event(model.MAX_TRACKS, model.MAX_CLUSTERS) for _ in range(5)]
+    everything = sorted(score for tracks, clusters in drawn
+                        for score in best_scores(ensemble, tracks, clusters, num_trees))
+    low, high = everything[len(everything) // 4], everything[3 * len(everything) // 4]
+    # The word that turns the floor off carries floor bits that would act if it were read as on.
+    words = [model.floor_word(low), model.floor_word(high), model.floor_word(low),
+             model.mask(31, 12) | model.to_unsigned(high, 12), model.floor_word(high)]
+    for (tracks, clusters), word in zip(drawn, words):
+        between = [score for score in best_scores(ensemble, tracks, clusters, num_trees) if low <= score < high]
+        if not between:
+            raise model.CaseError("floor: a back-to-back event has no best score between the two floors")
+    case.note(f"back-to-back events under floors {low}, {high}, {low}, off and {high}")
+    for (tracks, clusters), word in zip(drawn, words):
+        case.write_floor(0, ensemble, word)
+        case.load(0)
+        event(tracks, clusters, f"full, address 99 = {word:08x}")
+
+    # framing with the floor on
+    framing = {
+        "overflow": physics.event(140, 5),
+        "cluster overflow": physics.event(40, 30),
+        "truncated tracks": physics.event(50, 6),
+        "truncated clusters": physics.event(30, 10),
+        "lost": physics.event(30, 8),
+    }
+    kept = {
+        "overflow": framing["overflow"],
+        "cluster overflow": framing["cluster overflow"],
+        "truncated tracks": (framing["truncated tracks"][0][:30], framing["truncated tracks"][1]),
+        "truncated clusters": (framing["truncated clusters"][0], framing["truncated clusters"][1][:5]),
+        "lost": framing["lost"],
+    }
+    everything = sorted(score for tracks, clusters in kept.values()
+                        for score in best_scores(ensemble, tracks, clusters, num_trees))
+    middle = everything[len(everything) // 2]
+    for name, (tracks, clusters) in kept.items():
+        scores = best_scores(ensemble, tracks, clusters, num_trees)
+        if not any(score < middle for score in scores) or not any(score >= middle for score in scores):
+            raise model.CaseError(f"floor: the {name} event lies on one side of floor {middle}")
+    case.note(f"framing with floor {middle}")
+    floor(0, middle)
+    event(*framing["overflow"], "140 tracks, track overflow")
+    event(*framing["cluster overflow"], "30 clusters, cluster overflow")
+    event(physics.event(12, 0)[0], [], "cluster count 0")
+    event([], physics.event(0, 3)[1], "track count 0")
+    event([], [], "both counts 0")
+    tracks, clusters = framing["truncated tracks"]
+    event(tracks[:30], clusters, "track count 50, closed after 30 by the next header", track_count=50)
+    tracks, clusters = framing["truncated clusters"]
+    event(tracks, clusters[:5], "cluster count 10, closed after 5 by the next header", cluster_count=10)
+    case.note("stray item words between events")
+    region = physics.region()
+    for _ in range(2):
+        case.track(physics.track(region))
+        case.cluster(physics.cluster(region))
+    case.note(f"cluster event bx {bx} without tracks, dropped by the next track header")
+    case.cluster_event(bx, physics.event(0, 2)[1])
+    bx = next_bx(bx)
+    case.note(f"track event bx {bx} without clusters, dropped by the next cluster header")
+    case.track_event(bx, physics.event(4, 0)[0])
+    bx = next_bx(bx)
+    event(*framing["lost"], "one event of each stream lost")
+
+    check_floor_faults("floor", case.items, num_trees, register_faults() + compare_faults())
+    return case
+
+
+def case_floor_reset(seed):
+    case = TopCase(seed)
+    physics = case.physics
+    rng = case.rng
+    num_trees = model.read_num_trees()
+    ensemble = realistic_ensemble(rng, physics)
+    spare = realistic_ensemble(rng, physics)
+    cycle = 0
+    bx = 1800
+
+    def period():
+        nonlocal cycle
+        cycle += EVENT_SPACING
+        case.at(cycle)
+
+    def event(drawn, text):
+        nonlocal bx
+        tracks, clusters = drawn
+        case.note(f"event bx {bx}: {len(tracks)} tracks, {len(clusters)} clusters, {text}")
+        case.track_event(bx, tracks)
+        case.cluster_event(bx, clusters)
+        bx = next_bx(bx)
+
+    def last_event():
+        """An event that a cut run may cut, so that the judged events ahead of it stay whole. It
+        follows the event ahead at once and has sixteen groups a cluster, so that pairs are in
+        the tiles whichever of its candidates the cut follows."""
+        event(physics.event(model.MAX_TRACKS, rng.randint(8, 16)), "the last before a reset")
+
+    # Draw the judged events first and put both floors among their best scores, so that each
+    # of them keeps some candidates and clears others.
+    judged = [physics.event(rng.randint(20, 60), rng.randint(6, 12)) for _ in range(6)]
+    scores = sorted(score for tracks, clusters in judged
+                    for score in best_scores(ensemble, tracks, clusters, num_trees))
+    first, second = scores[len(scores) // 2], scores[len(scores) // 3]
+    for index, (tracks, clusters) in enumerate(judged):
+        chosen = first if index < 3 else second
+        mine = best_scores(ensemble, tracks, clusters, num_trees)
+        if not any(score < chosen for score in mine) or not any(score >= chosen for score in mine):
+            raise model.CaseError(f"floor_reset: judged event {index} lies on one side of floor {chosen}")
+    plain = physics.event(rng.randint(20, 60), rng.randint(6, 12))
+    spare_scores = best_scores(spare, *plain, num_trees)
+    spare_word = rng.getrandbits(32) & ~model.mask(31, 12) | model.to_unsigned(max(spare_scores) + 1, 12)
+
+    case.at(cycle)
+    case.write_image(0, ensemble.with_floor(model.floor_word(first)))
+    case.note(f"image 1 leaves the floor off, address 99 = {spare_word:08x}")
+    case.write_image(1, spare.with_floor(spare_word))
+    case.load(0)
+    for drawn in judged[:2]:
+        period()
+        event(drawn, f"floor {first}")
+    last_event()
+
+    period()
+    case.note(f"reset with the track stream in mid-event bx {bx}, cluster stream at a header")
+    tracks, clusters = physics.event(60, 5)
+    case.track_event(bx, tracks[:25], count=60)
+    case.cluster_event(bx, clusters)
+    case.reset()
+    for word in tracks[25:]:
+        case.track(word)
+    bx = next_bx(bx)
+    for _ in range(2):
+        period()
+        event(physics.event(rng.randint(10, 40), rng.randint(2, 6)), "not loaded, the floor kept")
+    last_event()
+
+    period()
+    case.note(f"reset with the cluster stream in mid-event bx {bx}, track stream at a header")
+    tracks, clusters = physics.event(30, 10)
+    case.track_event(bx, tracks)
+    case.cluster_event(bx, clusters[:4], count=10)
+    case.reset()
+    for word in clusters[4:]:
+        case.cluster(word)
+    bx = next_bx(bx)
+    case.note("a load command as the first cluster word after the reset, image 0 as it stands")
+    case.load(0)
+    event(judged[2], f"track header as the first track word after the reset, floor {first} again")
+    last_event()
+
+    period()
+    case.note(f"reset with image 0 word 49 written to floor {second} and a write of word 50 pending")
+    words = ensemble.with_floor(model.floor_word(second)).image(rng.getrandbits)
+    case.write(model.IMAGE_WORDS * 0 + FLOOR_IMAGE_WORD, words[FLOOR_IMAGE_WORD:FLOOR_IMAGE_WORD + 2], halves=3)
+    case.reset()
+    case.cluster(case.data_words(words[FLOOR_IMAGE_WORD + 1:FLOOR_IMAGE_WORD + 2])[1])
+    event(physics.event(rng.randint(10, 40), rng.randint(2, 6)), "headers right after the reset, not loaded")
+    period()
+    case.load(0)
+    event(judged[3], f"floor {second}")
+    period()
+    event(judged[4], f"floor {second}")
+    last_event()
+
+    period()
+    case.note("reset at event boundaries on both streams, a trackless cluster event waiting")
+    case.cluster_event(bx, physics.event(0, 3)[1])
+    bx = next_bx(bx)
+    case.reset()
+    case.note("a load of image 1 as the first cluster word after the reset")
+    case.load(1)
+    event(plain, "floor off")
+    period()
+    case.load(0)
+    event(judged[5], f"floor {second}")
+    return case
+
+
 TOP_CASES = (
     ("workload", case_workload, 101),
     ("backtoback", case_backtoback, 102),
@@ -873,6 +1290,9 @@
     ("ties", case_ties, 106),
     ("notloaded", case_notloaded, 107),
     ("directed", case_directed, 108),
+    ("floor_off", case_floor_off, 109),
+    ("floor", case_floor, 110),
+    ("floor_reset", case_floor_reset, 111),
 )
 
 
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -366,6 +366,161 @@
             model.run_top_case(items + [("P", 700)] + late, self.num_trees)
 
 
+class ScoreFloor(unittest.TestCase):
+    def setUp(self):
+        self.num_trees = 16
+        self.top = model.Top(self.num_trees)
+        # Every tree gives -128 below pt feature 100 and 127 from it, so scores are -2048 and 2032.
+        tree = model.Tree([(5, 100)] * 7, [-128] * 4 + [127] * 4)
+        self.extreme = model.Ensemble([tree] * self.num_trees, open_settings())
+        self.ensemble = single_feature_ensemble(5, 100, self.num_trees)
+        self.low, self.high = plain_track(pt=100), plain_track(pt=800)
+        self.bx = 0
+
+    def load(self, word, image=0, ensemble=None):
+        image_words = ensemble_image((ensemble or self.ensemble).with_floor(word))
+        for stream_word in write_words(64 * image, image_words) + [model.load_header(image)]:
+            self.top.cluster_word(stream_word)
+
+    def event(self, tracks, clusters=None, top=None):
+        top = top or self.top
+        clusters = [plain_cluster(energy=700)] if clusters is None else clusters
+        for word in [model.event_header(self.bx, len(tracks))] + tracks:
+            top.track_word(word)
+        for word in [model.event_header(self.bx, len(clusters))] + clusters:
+            top.cluster_word(word)
+        self.bx += 1
+
+    def out(self):
+        result = [model.decode_candidate(word) for word, _ in self.top.candidates]
+        self.top.candidates.clear()
+        return result
+
+    def test_floor_word(self):
+        self.assertIsNone(model.score_floor(0))
+        self.assertIsNone(model.score_floor(0xFFFFFFFF))
+        self.assertIsNone(model.score_floor(0x00000FFF))
+        self.assertIsNone(model.score_floor(0x00003005))
+        self.assertIsNone(model.score_floor(0x80001005))
+        self.assertEqual(model.score_floor(0x00001000), 0)
+        self.assertEqual(model.score_floor(0x00001FFF), -1)
+        self.assertEqual(model.score_floor(0x00001800), -2048)
+        self.assertEqual(model.score_floor(0x000017FF), 2047)
+        for floor in (-2048, -5, 0, 77, 2047):
+            self.assertEqual(model.score_floor(model.floor_word(floor)), floor)
+
+    def test_load_word_99(self):
+        words = self.ensemble.with_floor(0x12345678).load_words(random.Random(5).getrandbits)
+        self.assertEqual(words[model.SETTING_FLOOR_ADDR], 0x12345678)
+        parsed = model.Ensemble.from_image(ensemble_image(self.ensemble.with_floor(0x1ABC)), self.num_trees)
+        self.assertEqual(parsed.floor_word, 0x1ABC)
+
+    def test_floor_at_and_above_the_best_score(self):
+        score = self.num_trees
+        self.load(model.floor_word(score))
+        self.event([self.low, self.high, self.high])
+        self.load(model.floor_word(score + 1))
+        self.event([self.low, self.high, self.high])
+        kept, cleared = self.out()
+        self.assertEqual((kept["match"], kept["track"], kept["score"]), (1, 1, score))
+        self.assertEqual((cleared["match"], cleared["track"], cleared["score"]), (0, 0, 0))
+        for name in ("cluster", "energy", "lost_trk", "lost_clu", "truncated", "not_loaded", "empty"):
+            self.assertEqual(kept[name], cleared[name], name)
+        self.assertEqual(cleared["energy"], 700)
+
+    def test_ties_at_the_floor(self):
+        self.load(model.floor_word(-self.num_trees))
+        self.event([self.low] * 9 + [self.high])
+        self.load(model.floor_word(-self.num_trees + 1))
+        self.event([self.low] * 9)
+        first, second = self.out()
+        self.assertEqual((first["match"], first["track"], first["score"]), (1, 9, self.num_trees))
+        self.assertEqual((second["match"], second["track"], second["score"]), (0, 0, 0))
+        self.load(model.floor_word(-self.num_trees))
+        self.event([self.high, self.low, self.low])
+        self.event([self.low, self.low, self.low])
+        high, tied = self.out()
+        self.assertEqual((high["track"], high["score"]), (0, self.num_trees))
+        self.assertEqual((tied["match"], tied["track"], tied["score"]), (1, 0, -self.num_trees))
+
+    def test_floor_limits(self):
+        for floor, lowest, highest in ((-2048, 1, 1), (-2047, 0, 1), (2032, 0, 1), (2047, 0, 0)):
+            self.load(model.floor_word(floor), ensemble=self.extreme)
+            self.event([self.low])
+            self.event([self.high])
+            self.assertEqual([fields["match"] for fields in self.out()], [lowest, highest], floor)
+
+    def test_floor_off_gives_release_1_0(self):
+        rng = random.Random(6)
+        words = [0, 0xFFFFFFFF, 0x0FFF, 0x3000 | 2047, 0x80001000 | 2047]
+        words += [rng.getrandbits(32) & ~0x1000 for _ in range(20)]
+        old = model.Top(self.num_trees, score_floor=False)
+        for word in words:
+            for top in (self.top, old):
+                image_words = ensemble_image(self.extreme.with_floor(word))
+                for stream_word in write_words(0, image_words) + [model.load_header(0)]:
+                    top.cluster_word(stream_word)
+            for tracks in ([self.low], [self.high], [self.low, self.high]):
+                bx = self.bx
+                for top in (self.top, old):
+                    self.bx = bx
+                    self.event(tracks, top=top)
+        self.assertEqual(self.top.candidates, old.candidates)
+        self.assertEqual(len(self.top.candidates), 3 * len(words))
+
+    def test_floor_loaded_with_the_ensemble_that_scores(self):
+        self.load(model.floor_word(self.num_trees))
+        self.top.cluster_word(model.event_header(1, 1))
+        self.top.cluster_word(plain_cluster())
+        self.load(model.floor_word(self.num_trees + 1))
+        self.top.cluster_word(model.event_header(2, 1))
+        self.top.cluster_word(plain_cluster())
+        for bx in (1, 2):
+            self.top.track_word(model.event_header(bx, 1))
+            self.top.track_word(self.high)
+        self.assertEqual([fields["match"] for fields in self.out()], [1, 0])
+
+    def test_floor_through_a_reset(self):
+        self.assertIs(self.top.floor, model.FLOOR_UNDEFINED)
+        self.event([self.high])
+        self.assertEqual(self.out()[0]["not_loaded"], 1)
+        self.load(model.floor_word(self.num_trees + 1))
+        self.event([self.high])
+        self.assertEqual(self.out()[0]["match"], 0)
+        self.top.reset()
+        self.assertEqual(self.top.floor, self.num_trees + 1)
+        self.event([self.high])
+        fields = self.out()[0]
+        self.assertEqual((fields["not_loaded"], fields["match"], fields["score"]), (1, 0, 0))
+        self.top.cluster_word(model.load_header(0))
+        self.event([self.high])
+        fields = self.out()[0]
+        self.assertEqual((fields["not_loaded"], fields["match"], fields["track"]), (0, 0, 0))
+
+    def test_reset_during_a_load_leaves_the_floor_undefined(self):
+        self.load(model.floor_word(3))
+        self.top.reset()
+        self.assertIs(self.top.floor, model.FLOOR_UNDEFINED)
+        self.load(model.floor_word(3))
+        self.event([self.high])
+        self.assertEqual(self.top.floor, 3)
+        self.top.reset()
+        self.assertEqual(self.top.floor, 3)
+
+    def test_cases_tell_wrong_floor_rules_apart(self):
+        record = gen_cases.FloorRecord()
+        record.events = [(model.floor_word(10), [10, 9]), (0x3000 | 5, [4])]
+        reads = {text: (read, compare) for text, read, compare in
+                 gen_cases.register_faults() + gen_cases.enable_faults() + gen_cases.compare_faults()}
+        self.assertTrue(record.shows(*reads["floor compared with >"]))
+        self.assertTrue(record.shows(*reads["bit 13 ignored"]))
+        self.assertFalse(record.shows(*reads["bit 14 ignored"]))
+        self.assertTrue(record.shows(*reads["floor bit 0 stuck at 1"]))
+        self.assertFalse(record.shows(*reads["floor bit 1 stuck at 1"]))
+        self.assertTrue(record.shows(*reads["enable stuck at 1"]))
+        self.assertFalse(record.shows(None, None))
+
+
 def forced(ensemble, fault, num_trees):
     """The ensemble as a tile with this register bit stuck holds it."""
     register, bit, stuck = fault
