# egid reference model

import collections
import os
import re

ORBIT_CROSSINGS = 3564
HALF_ORBIT = ORBIT_CROSSINGS // 2
MAX_TRACKS = 128
MAX_CLUSTERS = 24
NUM_TILES = 8
NUM_SLOTS = 4
MAX_TREES = 16
LOST_LIMIT = 15
MEMORY_WORDS = 128
IMAGE_WORDS = 64
LOAD_WORDS = 128
LOAD_WORDS_PER_TREE = 6
SETTING_WINDOW_ADDR = 96
SETTING_CHI2_ADDR = 97
SETTING_HITS_ADDR = 98
TIMEOUT_CYCLES = 512

TYPE_ITEM = 0
TYPE_EVENT_HEADER = 1
TYPE_CONFIG_HEADER = 2
TYPE_CONFIG_DATA = 3
OPCODE_WRITE = 0
OPCODE_LOAD = 1

FEATURE_NAMES = ("deta", "dphi", "adeta", "adphi", "eop", "pt", "energy", "quality",
                 "chi2", "hits", "trk_eta", "clu_eta", "hoe", "width", "iso", "z0")

REPO_ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PACKAGE_PATH = os.path.join(REPO_ROOT, "rtl", "egid_pkg.sv")


def read_num_trees(path=PACKAGE_PATH):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"localparam\s+int\s+NUM_TREES\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise ValueError(f"{path}: no 'localparam int NUM_TREES = N;'")
    count = int(match.group(1))
    if not 1 <= count <= MAX_TREES:
        raise ValueError(f"{path}: NUM_TREES = {count} is outside 1 to {MAX_TREES}")
    return count


# bit fields

def mask(high, low):
    return ((1 << (high - low + 1)) - 1) << low


def field(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


def to_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def to_unsigned(value, width):
    return value & ((1 << width) - 1)


def clamp(value, low, high):
    return max(low, min(high, value))


def word_type(word):
    return field(word, 63, 62)


# stream words

EVENT_HEADER_IGNORED = mask(61, 44) | mask(31, 8)
WRITE_HEADER_IGNORED = mask(59, 55) | mask(47, 40) | mask(31, 0)
LOAD_HEADER_IGNORED = mask(59, 49) | mask(47, 0)
CONFIG_DATA_IGNORED = mask(61, 32)


def track_word(pt, eta, phi, chi2, hits, z0):
    return (TYPE_ITEM << 62 | to_unsigned(pt, 14) << 48 | to_unsigned(eta, 12) << 36
            | to_unsigned(phi, 12) << 24 | to_unsigned(chi2, 10) << 14
            | to_unsigned(hits, 4) << 10 | to_unsigned(z0, 10))


def cluster_word(energy, eta, phi, hoe, width, iso):
    return (TYPE_ITEM << 62 | to_unsigned(energy, 14) << 48 | to_unsigned(eta, 12) << 36
            | to_unsigned(phi, 12) << 24 | to_unsigned(hoe, 8) << 16
            | to_unsigned(width, 8) << 8 | to_unsigned(iso, 8))


def event_header(bx, count, filler=0):
    return (TYPE_EVENT_HEADER << 62 | (filler & EVENT_HEADER_IGNORED)
            | to_unsigned(bx, 12) << 32 | to_unsigned(count, 8))


def write_header(first, count, filler=0):
    return (TYPE_CONFIG_HEADER << 62 | OPCODE_WRITE << 60 | (filler & WRITE_HEADER_IGNORED)
            | to_unsigned(first, 7) << 48 | to_unsigned(count, 8) << 32)


def load_header(image, filler=0):
    return (TYPE_CONFIG_HEADER << 62 | OPCODE_LOAD << 60 | (filler & LOAD_HEADER_IGNORED)
            | to_unsigned(image, 1) << 48)


def config_data(half, filler=0):
    return TYPE_CONFIG_DATA << 62 | (filler & CONFIG_DATA_IGNORED) | to_unsigned(half, 32)


def decode_track(word):
    return {
        "pt": field(word, 61, 48),
        "eta": to_signed(field(word, 47, 36), 12),
        "phi": to_signed(field(word, 35, 24), 12),
        "chi2": field(word, 23, 14),
        "hits": field(word, 13, 10),
        "z0": to_signed(field(word, 9, 0), 10),
    }


def decode_cluster(word):
    return {
        "energy": field(word, 61, 48),
        "eta": to_signed(field(word, 47, 36), 12),
        "phi": to_signed(field(word, 35, 24), 12),
        "hoe": field(word, 23, 16),
        "width": field(word, 15, 8),
        "iso": field(word, 7, 0),
    }


# bunch-crossing age

def is_newer(a, b):
    distance = (a - b) % ORBIT_CROSSINGS
    return 0 < distance < HALF_ORBIT


# E/p

def reciprocal_seed(index):
    return (1048576 + 129 + 2 * index) // (258 + 4 * index)


def energy_over_momentum(energy, pt):
    p = max(pt, 1)
    k = p.bit_length() - 1
    m = p << (13 - k)
    x0 = reciprocal_seed(field(m, 12, 7))
    u = (m * x0) >> 13
    e = 8192 - u
    x1 = (x0 * e) >> 12
    q = (energy * x1) >> (5 + k)
    return min(q, 1023)


# ensemble and feature settings

class Settings:
    def __init__(self, win_eta, win_phi, chi2_edges, hits_mins):
        self.win_eta = win_eta
        self.win_phi = win_phi
        self.chi2_edges = tuple(chi2_edges)
        self.hits_mins = tuple(hits_mins)


class Tree:
    def __init__(self, nodes, leaves):
        self.nodes = [tuple(node) for node in nodes]
        self.leaves = list(leaves)

    def node_path(self, features):
        """Return the (node, result) pairs visited."""
        path = []
        node = 0
        for depth in range(3):
            select, threshold = self.nodes[node]
            result = int(features[select] >= threshold)
            path.append((node, result))
            node = 2 * node + 1 + result
        return path

    def leaf_index(self, features):
        path = self.node_path(features)
        return 4 * path[0][1] + 2 * path[1][1] + path[2][1]


def node_field(select, threshold):
    return to_unsigned(select, 4) << 12 | to_unsigned(threshold, 12)


def split_node_field(value):
    return field(value, 15, 12), to_signed(field(value, 11, 0), 12)


class Ensemble:
    """Trees and feature settings as the tiles hold them after a load."""

    def __init__(self, trees, settings):
        self.trees = list(trees)
        self.settings = settings

    @classmethod
    def from_load_words(cls, words, num_trees):
        needed = [addr for t in range(num_trees)
                  for addr in range(LOAD_WORDS_PER_TREE * t, LOAD_WORDS_PER_TREE * (t + 1))]
        needed += [SETTING_WINDOW_ADDR, SETTING_CHI2_ADDR, SETTING_HITS_ADDR]
        missing = [addr for addr in needed if words[addr] is None]
        if missing:
            raise ValueError(f"load addresses never written: {missing}")
        trees = []
        for t in range(num_trees):
            base = LOAD_WORDS_PER_TREE * t
            nodes = []
            for addr in range(base, base + 4):
                nodes.append(split_node_field(field(words[addr], 15, 0)))
                nodes.append(split_node_field(field(words[addr], 31, 16)))
            leaves = [to_signed(field(words[base + 4 + i // 4], 8 * (i % 4) + 7, 8 * (i % 4)), 8)
                      for i in range(8)]
            trees.append(Tree(nodes[:7], leaves))
        window = words[SETTING_WINDOW_ADDR]
        chi2 = words[SETTING_CHI2_ADDR]
        hits = words[SETTING_HITS_ADDR]
        settings = Settings(field(window, 11, 0), field(window, 27, 16),
                            (field(chi2, 9, 0), field(chi2, 19, 10), field(chi2, 29, 20)),
                            (field(hits, 3, 0), field(hits, 7, 4)))
        return cls(trees, settings)

    def load_words(self, filler=None):
        """Encode as the 128 load-bus words; filler(bits) supplies ignored bits when given."""
        def spare(width):
            return filler(width) if filler else 0

        words = [spare(32) for _ in range(LOAD_WORDS)]
        for t, tree in enumerate(self.trees):
            base = LOAD_WORDS_PER_TREE * t
            fields = [node_field(*node) for node in tree.nodes] + [spare(16)]
            for i in range(4):
                words[base + i] = fields[2 * i] | fields[2 * i + 1] << 16
            for half in range(2):
                value = 0
                for i in range(4):
                    value |= to_unsigned(tree.leaves[4 * half + i], 8) << (8 * i)
                words[base + 4 + half] = value
        s = self.settings
        words[SETTING_WINDOW_ADDR] = (to_unsigned(s.win_eta, 12) | spare(4) << 12
                                      | to_unsigned(s.win_phi, 12) << 16 | spare(4) << 28)
        words[SETTING_CHI2_ADDR] = (to_unsigned(s.chi2_edges[0], 10) | to_unsigned(s.chi2_edges[1], 10) << 10
                                    | to_unsigned(s.chi2_edges[2], 10) << 20 | spare(2) << 30)
        words[SETTING_HITS_ADDR] = (to_unsigned(s.hits_mins[0], 4) | to_unsigned(s.hits_mins[1], 4) << 4
                                    | spare(24) << 8)
        return words

    def image(self, filler=None):
        words = self.load_words(filler)
        return [words[2 * w] | words[2 * w + 1] << 32 for w in range(IMAGE_WORDS)]

    @classmethod
    def from_image(cls, image, num_trees):
        words = []
        for value in image:
            if value is None:
                words += [None, None]
            else:
                words += [field(value, 31, 0), field(value, 63, 32)]
        return cls.from_load_words(words, num_trees)


# features and score

def quality_code(chi2, hits, settings):
    chi2_bin = sum(1 for edge in settings.chi2_edges if chi2 >= edge)
    hit_class = sum(1 for minimum in settings.hits_mins if hits >= minimum)
    return 4 * chi2_bin + hit_class


def features(track, cluster, settings):
    t = decode_track(track)
    c = decode_cluster(cluster)
    deta = clamp(t["eta"] - c["eta"], -2048, 2047)
    dphi = to_signed(t["phi"] - c["phi"], 12)
    return [
        deta,
        dphi,
        min(abs(deta), 2047),
        min(abs(dphi), 2047),
        energy_over_momentum(c["energy"], t["pt"]),
        min(t["pt"] >> 2, 2047),
        min(c["energy"] >> 2, 2047),
        quality_code(t["chi2"], t["hits"], settings),
        t["chi2"],
        t["hits"],
        t["eta"],
        c["eta"],
        c["hoe"],
        c["width"],
        c["iso"],
        t["z0"],
    ]


def in_window(feature_values, settings):
    return feature_values[2] <= settings.win_eta and feature_values[3] <= settings.win_phi


def ensemble_score(ensemble, feature_values):
    total = sum(tree.leaves[tree.leaf_index(feature_values)] for tree in ensemble.trees)
    return clamp(total, -2048, 2047)


def pair_result(ensemble, track, cluster):
    """Return (score_valid for a valid pair, score) as one tile gives them."""
    values = features(track, cluster, ensemble.settings)
    return in_window(values, ensemble.settings), ensemble_score(ensemble, values)


def best_track(results):
    """Pick (index, score) from per-track (valid, score); None when no pair is valid."""
    best = None
    for index, (valid, score) in enumerate(results):
        if valid and (best is None or score > best[1]):
            best = (index, score)
    return best


# tile

class Tile:
    def __init__(self, num_trees):
        self.num_trees = num_trees
        self.words = [None] * LOAD_WORDS
        self._ensemble = None

    def load(self, addr, data):
        self.words[addr] = data
        self._ensemble = None

    @property
    def ensemble(self):
        if self._ensemble is None:
            self._ensemble = Ensemble.from_load_words(self.words, self.num_trees)
        return self._ensemble

    def pair(self, track, cluster):
        return pair_result(self.ensemble, track, cluster)


# candidate word

def candidate_word(bx, cluster=0, track=0, score=0, energy=0, lost_tracks=0, lost_clusters=0,
                   truncated=False, not_loaded=False, cluster_overflow=False,
                   track_overflow=False, empty=False, match=False):
    return (to_unsigned(bx, 12) << 52 | to_unsigned(cluster, 5) << 47 | to_unsigned(track, 7) << 40
            | to_unsigned(score, 12) << 28 | to_unsigned(energy, 14) << 14
            | to_unsigned(lost_tracks, 4) << 10 | to_unsigned(lost_clusters, 4) << 6
            | int(truncated) << 5 | int(not_loaded) << 4 | int(cluster_overflow) << 3
            | int(track_overflow) << 2 | int(empty) << 1 | int(match))


def decode_candidate(word):
    return {
        "bx": field(word, 63, 52),
        "cluster": field(word, 51, 47),
        "track": field(word, 46, 40),
        "score": to_signed(field(word, 39, 28), 12),
        "energy": field(word, 27, 14),
        "lost_trk": field(word, 13, 10),
        "lost_clu": field(word, 9, 6),
        "truncated": field(word, 5, 5),
        "not_loaded": field(word, 4, 4),
        "clu_overflow": field(word, 3, 3),
        "trk_overflow": field(word, 2, 2),
        "empty": field(word, 1, 1),
        "match": field(word, 0, 0),
    }


# stream-level top

class CaseError(Exception):
    """The input sequence leaves the outcome to the testbench's timing."""


class StreamEvent:
    def __init__(self, bx, count, limit):
        self.bx = bx
        self.count = count
        self.limit = limit
        self.received = 0
        self.items = []
        self.overflow = False
        self.truncated = False
        self.complete = count == 0
        self.dropped = False
        self.ensemble = None
        self.load_serial = 0
        self.load_after = False

    def add(self, word):
        self.received += 1
        if len(self.items) < self.limit:
            self.items.append(word)
        else:
            self.overflow = True
        if self.received == self.count:
            self.complete = True

    def close_early(self):
        self.truncated = True
        self.complete = True


class PairedEvent:
    def __init__(self, tracks, clusters, lost_tracks, lost_clusters):
        self.tracks = tracks
        self.clusters = clusters
        self.lost_tracks = lost_tracks
        self.lost_clusters = lost_clusters

    @property
    def complete(self):
        return self.tracks.complete and self.clusters.complete


class Top:
    """Event-level behaviour of egid, fed word by word on each stream."""

    def __init__(self, num_trees):
        self.num_trees = num_trees
        self.memory = [None] * MEMORY_WORDS
        self.candidates = []
        self.issued_pairs = 0
        self.loads = 0
        self.observer = None
        self.reset(check=False)

    def reset(self, check=True):
        if check:
            self._check_reset_point()
        self.seeking = {"track": True, "cluster": True}
        self.current = {"track": None, "cluster": None}
        self.write = None
        self.waiting = {"track": collections.deque(), "cluster": collections.deque()}
        self.paired = collections.deque()
        self.lost = {"track": 0, "cluster": 0}
        self.ensemble = None
        self.load_serial = 0
        self.load_unsettled = False
        self.words_after_load = 0
        self.track_words_while_pending = 0

    def _check_reset_point(self):
        # Refuse resets where words ahead of the reset point could still be held back by ready.
        # An event that takes the last free slot pauses, so only three may be held.
        for stream in ("track", "cluster"):
            held = len(self.waiting[stream]) + len(self.paired)
            current = self.current[stream]
            if current is not None and current.dropped and not current.complete:
                held += 1
            if held >= NUM_SLOTS:
                raise CaseError(f"reset with {held} {stream} events held, so words ahead of it may wait")
        if self.load_unsettled and self.words_after_load:
            raise CaseError("reset while cluster words wait behind an unfinished load")

    # stream input

    def track_word(self, word):
        # Refuse a track header that could arrive after the timeout has fired.
        if self.timeout_pending():
            self.track_words_while_pending += 1
            if self.track_words_while_pending > TIMEOUT_CYCLES // 2:
                raise CaseError("track header of a cluster event ahead of a load is too far behind")
        self._stream_word("track", word)

    def cluster_word(self, word):
        if self.load_unsettled:
            self.words_after_load += 1
        self._stream_word("cluster", word)

    def _stream_word(self, stream, word):
        kind = word_type(word)

        # close the open event or write packet at any header
        if kind in (TYPE_EVENT_HEADER, TYPE_CONFIG_HEADER):
            self.seeking[stream] = False
            self._close(stream)
            if stream == "cluster":
                self.write = None
            if kind == TYPE_EVENT_HEADER:
                self._start_event(stream, word)
            elif stream == "cluster":
                self._config_header(word)
        elif self.seeking[stream]:
            pass

        # keep items of the open event, drop stray ones
        elif kind == TYPE_ITEM:
            event = self.current[stream]
            if event is not None:
                event.add(word)
                if event.complete:
                    self.current[stream] = None
        elif stream == "cluster" and self.write is not None:
            self._config_data(word)

        self._resolve()

    def _close(self, stream):
        event = self.current[stream]
        if event is not None:
            event.close_early()
            self.current[stream] = None

    def _start_event(self, stream, word):
        limit = MAX_TRACKS if stream == "track" else MAX_CLUSTERS
        event = StreamEvent(field(word, 43, 32), field(word, 7, 0), limit)
        if stream == "cluster":
            event.ensemble = self.ensemble
            event.load_serial = self.load_serial
        self.waiting[stream].append(event)
        if not event.complete:
            self.current[stream] = event

    def _config_header(self, word):
        opcode = field(word, 61, 60)
        if opcode == OPCODE_WRITE:
            count = field(word, 39, 32)
            if count:
                self.write = {"first": field(word, 54, 48), "count": count, "index": 0, "low": 0}
        elif opcode == OPCODE_LOAD:
            self._load(field(word, 48, 48))

    def _config_data(self, word):
        write = self.write
        half = field(word, 31, 0)
        if write["index"] % 2 == 0:
            write["low"] = half
        else:
            addr = (write["first"] + write["index"] // 2) % MEMORY_WORDS
            self.memory[addr] = half << 32 | write["low"]
        write["index"] += 1
        if write["index"] == 2 * write["count"]:
            self.write = None

    def _load(self, image):
        # copy the image as it stands at the command, since later words wait behind it
        words = self.memory[IMAGE_WORDS * image:IMAGE_WORDS * (image + 1)]
        try:
            self.ensemble = Ensemble.from_image(words, self.num_trees)
        except ValueError as error:
            raise CaseError(f"load of image {image}: {error}") from None
        self.loads += 1
        self.load_serial += 1
        for event in self.waiting["cluster"]:
            event.load_after = True
        for event in self.paired:
            event.clusters.load_after = True
        self.load_unsettled = True
        self.words_after_load = 0

    # pairing and output

    def _drop(self, stream):
        event = self.waiting[stream].popleft()
        event.dropped = True
        self.lost[stream] = min(self.lost[stream] + 1, LOST_LIMIT)

    def _resolve(self):
        # The lost counts go to the next event paired after the drops, in stream order. This
        # matches hardware that compares the next headers only after the paired event starts.
        while True:
            tracks = self.waiting["track"]
            clusters = self.waiting["cluster"]
            if tracks and clusters:
                if tracks[0].bx == clusters[0].bx:
                    self.paired.append(PairedEvent(tracks.popleft(), clusters.popleft(),
                                                   self.lost["track"], self.lost["cluster"]))
                    self.lost = {"track": 0, "cluster": 0}
                elif is_newer(tracks[0].bx, clusters[0].bx):
                    self._drop("cluster")
                else:
                    self._drop("track")
            elif self.paired and self.paired[0].complete:
                self._output(self.paired.popleft())
            else:
                break
        if not self.timeout_pending():
            self.track_words_while_pending = 0

    def _output(self, event):
        tracks = event.tracks.items
        clusters = event.clusters.items
        ensemble = event.clusters.ensemble
        common = {
            "bx": event.tracks.bx,
            "lost_tracks": event.lost_tracks,
            "lost_clusters": event.lost_clusters,
            "truncated": event.tracks.truncated or event.clusters.truncated,
            "not_loaded": ensemble is None,
            "cluster_overflow": event.clusters.overflow,
            "track_overflow": event.tracks.overflow,
        }
        # count pair cycles for the run-time estimate
        groups = max(1, -(-len(tracks) // NUM_TILES))
        self.issued_pairs += groups * len(clusters)
        if event.clusters.load_serial == self.load_serial:
            self.load_unsettled = False
        if self.observer is not None:
            self.observer(ensemble, tracks, clusters)
        if not clusters:
            self.candidates.append((candidate_word(empty=True, **common), True))
            return
        # pick the best track of each cluster
        for index, cluster in enumerate(clusters):
            energy = field(cluster, 61, 48)
            best = None
            if ensemble is not None:
                best = best_track([pair_result(ensemble, track, cluster) for track in tracks])
            if best is None:
                word = candidate_word(cluster=index, energy=energy, **common)
            else:
                word = candidate_word(cluster=index, track=best[0], score=best[1], energy=energy,
                                      match=True, **common)
            self.candidates.append((word, index == len(clusters) - 1))

    # timeout

    def timeout_pending(self):
        clusters = self.waiting["cluster"]
        return bool(clusters) and clusters[0].load_after and not self.waiting["track"]

    def timeout(self):
        """Apply the 512-cycle timeout after a track-stream silence known to exceed it."""
        if self.timeout_pending():
            self._drop("cluster")
            self._resolve()


# case files

SURE_SILENCE_CYCLES = 1500


def run_top_case(items, num_trees, observer=None):
    """Feed ('P', cycle), ('T', word), ('C', word), ('R',) and ('#', text) items to the model.

    Returns the items with ('E', word, last) items placed after the input that produced them.
    """
    top = Top(num_trees)
    top.observer = observer
    result = []
    last_cycle = 0
    for item in items:
        kind = item[0]
        # fire the timeout only where the silence is certain to exceed it
        if kind == "P":
            gap = item[1] - last_cycle
            last_cycle = item[1]
            if top.timeout_pending():
                if gap < SURE_SILENCE_CYCLES:
                    raise CaseError(f"P {item[1]}: timeout may or may not fire after {gap} cycles")
                top.timeout()
                if top.timeout_pending():
                    raise CaseError(f"P {item[1]}: a second timeout would be needed")
        elif kind == "T":
            top.track_word(item[1])
        elif kind == "C":
            top.cluster_word(item[1])
        elif kind == "R":
            top.reset()
        result.append(item)
        while top.candidates:
            word, last = top.candidates.pop(0)
            result.append(("E", word, last))
    return result, top


def format_top_item(item):
    kind = item[0]
    if kind == "P":
        return f"P {item[1]}"
    if kind in ("T", "C"):
        return f"{kind} {item[1]:016x}"
    if kind == "R":
        return "R"
    if kind == "E":
        return f"E {item[1]:016x} {int(item[2])}"
    return f"# {item[1]}"
