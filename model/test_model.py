# egid model self-tests

import os
import random
import sys
import tempfile
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import egid_model as model
import gen_cases


def plain_track(pt=400, eta=0, phi=0, chi2=50, hits=6, z0=0):
    return model.track_word(pt, eta, phi, chi2, hits, z0)


def plain_cluster(energy=400, eta=0, phi=0, hoe=10, width=20, iso=5):
    return model.cluster_word(energy, eta, phi, hoe, width, iso)


def open_settings():
    return model.Settings(4095, 4095, (100, 300, 700), (4, 7))


def feature_of(name, track, cluster, settings=None):
    values = model.features(track, cluster, settings or open_settings())
    return values[model.FEATURE_NAMES.index(name)]


def single_feature_ensemble(select, threshold, num_trees, settings=None):
    """Every tree gives +1 when the feature reaches the threshold, else -1."""
    tree = model.Tree([(select, threshold)] * 7, [-1, -1, -1, -1, 1, 1, 1, 1])
    return model.Ensemble([tree] * num_trees, settings or open_settings())


def ensemble_image(ensemble):
    return ensemble.image()


def write_words(first, words):
    stream = [model.write_header(first, len(words))]
    for word in words:
        stream += [model.config_data(word & 0xFFFFFFFF), model.config_data(word >> 32)]
    return stream


class EnergyOverMomentum(unittest.TestCase):
    def test_seed_table(self):
        for s in range(64):
            exact = 4096 * 128 / (129 + 2 * s)
            self.assertLessEqual(abs(model.reciprocal_seed(s) - exact), 0.5)
        self.assertEqual(model.reciprocal_seed(0), 4064)
        self.assertEqual(model.reciprocal_seed(63), 2056)

    def test_against_float_reciprocal(self):
        rng = random.Random(1)
        cases = [(rng.randrange(16384), rng.randrange(16384)) for _ in range(20000)]
        cases += [(16383 // 8, pt) for pt in range(1, 16384)]
        for energy, pt in cases:
            exact = energy * 128 / max(pt, 1)
            result = model.energy_over_momentum(energy, pt)
            if exact >= 1023:
                self.assertGreaterEqual(result, 1022, (energy, pt))
                continue
            # one Newton step leaves under 2^-11 of relative error, and the shift truncates
            self.assertLessEqual(result, exact + exact / 2048, (energy, pt))
            self.assertGreater(result, exact - exact / 2048 - 1, (energy, pt))

    def test_saturation_and_zero(self):
        self.assertEqual(model.energy_over_momentum(16383, 0), 1023)
        self.assertEqual(model.energy_over_momentum(16383, 1), 1023)
        self.assertEqual(model.energy_over_momentum(0, 0), 0)
        self.assertEqual(model.energy_over_momentum(0, 16383), 0)
        self.assertEqual(model.energy_over_momentum(1, 0), model.energy_over_momentum(1, 1))
        self.assertEqual(model.energy_over_momentum(16383, 16383), 127)


class Features(unittest.TestCase):
    def test_deta_saturation(self):
        self.assertEqual(feature_of("deta", plain_track(eta=2047), plain_cluster(eta=-2048)), 2047)
        self.assertEqual(feature_of("deta", plain_track(eta=-2048), plain_cluster(eta=2047)), -2048)
        self.assertEqual(feature_of("deta", plain_track(eta=-1024), plain_cluster(eta=1024)), -2048)
        self.assertEqual(feature_of("deta", plain_track(eta=-1024), plain_cluster(eta=1023)), -2047)
        self.assertEqual(feature_of("adeta", plain_track(eta=-2048), plain_cluster(eta=0)), 2047)
        self.assertEqual(feature_of("adeta", plain_track(eta=-2047), plain_cluster(eta=0)), 2047)
        self.assertEqual(feature_of("adeta", plain_track(eta=-2046), plain_cluster(eta=0)), 2046)

    def test_dphi_wrap(self):
        self.assertEqual(feature_of("dphi", plain_track(phi=2047), plain_cluster(phi=-2048)), -1)
        self.assertEqual(feature_of("dphi", plain_track(phi=-2048), plain_cluster(phi=2047)), 1)
        self.assertEqual(feature_of("dphi", plain_track(phi=1000), plain_cluster(phi=-1048)), -2048)
        self.assertEqual(feature_of("adphi", plain_track(phi=1000), plain_cluster(phi=-1048)), 2047)
        self.assertEqual(feature_of("dphi", plain_track(phi=2047), plain_cluster(phi=0)), 2047)
        self.assertEqual(feature_of("dphi", plain_track(phi=-2000), plain_cluster(phi=2000)), 96)

    def test_unsigned_saturations(self):
        self.assertEqual(feature_of("pt", plain_track(pt=16383), plain_cluster()), 2047)
        self.assertEqual(feature_of("pt", plain_track(pt=8191), plain_cluster()), 2047)
        self.assertEqual(feature_of("pt", plain_track(pt=8187), plain_cluster()), 2046)
        self.assertEqual(feature_of("energy", plain_track(), plain_cluster(energy=16383)), 2047)
        self.assertEqual(feature_of("energy", plain_track(), plain_cluster(energy=7)), 1)
        self.assertEqual(feature_of("z0", plain_track(z0=-512), plain_cluster()), -512)
        self.assertEqual(feature_of("trk_eta", plain_track(eta=-2048), plain_cluster()), -2048)

    def test_quality_edges(self):
        settings = model.Settings(4095, 4095, (100, 300, 700), (4, 7))
        self.assertEqual(model.quality_code(99, 3, settings), 0)
        self.assertEqual(model.quality_code(100, 4, settings), 5)
        self.assertEqual(model.quality_code(700, 7, settings), 14)
        unordered = model.Settings(4095, 4095, (700, 100, 300), (7, 4))
        self.assertEqual(model.quality_code(300, 4, unordered), 9)
        self.assertEqual(model.quality_code(0, 0, model.Settings(0, 0, (0, 0, 0), (0, 0))), 14)

    def test_window_edges(self):
        settings = model.Settings(500, 700, (1, 2, 3), (1, 2))
        values = model.features(plain_track(eta=500, phi=700), plain_cluster(), settings)
        self.assertTrue(model.in_window(values, settings))
        values = model.features(plain_track(eta=-501, phi=0), plain_cluster(), settings)
        self.assertFalse(model.in_window(values, settings))
        values = model.features(plain_track(phi=-701), plain_cluster(), settings)
        self.assertFalse(model.in_window(values, settings))


class Ensembles(unittest.TestCase):
    def test_tree_walk(self):
        nodes = [(0, 0), (1, 0), (1, 10), (2, 5), (2, 6), (2, 7), (2, 8)]
        tree = model.Tree(nodes, list(range(8)))
        values = [0] * 16
        values[0], values[1], values[2] = 1, 10, 8
        self.assertEqual(tree.leaf_index(values), 7)
        values[0], values[1], values[2] = -1, 0, 4
        self.assertEqual(tree.leaf_index(values), 2)
        values[2] = 6
        self.assertEqual(tree.leaf_index(values), 3)

    def test_load_map_round_trip(self):
        rng = random.Random(2)
        trees = [model.Tree([(rng.randrange(16), rng.randint(-2048, 2047)) for _ in range(7)],
                            [rng.randint(-128, 127) for _ in range(8)]) for _ in range(16)]
        settings = model.Settings(123, 4095, (1, 1023, 512), (15, 0))
        ensemble = model.Ensemble(trees, settings)
        words = ensemble.load_words(rng.getrandbits)
        self.assertEqual(words[0] & 0xFFFF, model.node_field(*trees[0].nodes[0]))
        self.assertEqual(words[6 * 3 + 3] & 0xFFFF, model.node_field(*trees[3].nodes[6]))
        self.assertEqual((words[6 * 2 + 5] >> 24) & 0xFF, trees[2].leaves[7] & 0xFF)
        for count in (8, 12, 16):
            parsed = model.Ensemble.from_image(ensemble.image(rng.getrandbits), count)
            self.assertEqual(len(parsed.trees), count)
            for mine, theirs in zip(parsed.trees, trees):
                self.assertEqual(mine.nodes, theirs.nodes)
                self.assertEqual(mine.leaves, theirs.leaves)
            self.assertEqual(parsed.settings.win_eta, 123)
            self.assertEqual(parsed.settings.chi2_edges, (1, 1023, 512))
            self.assertEqual(parsed.settings.hits_mins, (15, 0))

    def test_score_sum_and_limits(self):
        tree = model.Tree([(0, -2048)] * 7, [0] * 7 + [-128])
        self.assertEqual(model.ensemble_score(model.Ensemble([tree] * 16, open_settings()), [0] * 16), -2048)
        tree = model.Tree([(0, -2048)] * 7, [0] * 7 + [127])
        self.assertEqual(model.ensemble_score(model.Ensemble([tree] * 16, open_settings()), [0] * 16), 2032)

    def test_num_trees_from_package(self):
        self.assertIn(model.read_num_trees(), range(8, 17))
        with tempfile.TemporaryDirectory() as folder:
            path = os.path.join(folder, "pkg.sv")
            with open(path, "w") as handle:
                handle.write("package p;\n  localparam int NUM_TREES = 9;\nendpackage\n")
            self.assertEqual(model.read_num_trees(path), 9)
            with open(path, "w") as handle:
                handle.write("package p;\nendpackage\n")
            with self.assertRaises(ValueError):
                model.read_num_trees(path)


class Ties(unittest.TestCase):
    def test_best_track_rule(self):
        self.assertEqual(model.best_track([(True, 300), (True, 500), (False, 900), (True, 500)]), (1, 500))
        self.assertEqual(model.best_track([(False, 5), (False, 7)]), None)
        self.assertEqual(model.best_track([(True, -2048), (True, -2048)]), (0, -2048))

    def test_ties_across_tile_columns(self):
        num_trees = 8
        ensemble = single_feature_ensemble(5, 100, num_trees)
        top = model.Top(num_trees)
        for word in write_words(0, ensemble_image(ensemble)) + [model.load_header(0)]:
            top.cluster_word(word)
        low, high = plain_track(pt=100), plain_track(pt=800)
        tracks = [low, high, low, low, high, low, low, low, low, high]
        for word in [model.event_header(5, len(tracks))] + tracks:
            top.track_word(word)
        for word in [model.event_header(5, 1), plain_cluster()]:
            top.cluster_word(word)
        fields = model.decode_candidate(top.candidates[0][0])
        self.assertEqual((fields["track"], fields["score"], fields["match"]), (1, num_trees, 1))


class Streams(unittest.TestCase):
    def setUp(self):
        self.num_trees = 12
        rng = random.Random(3)
        trees = [model.Tree([(rng.randrange(16), rng.randint(-200, 200)) for _ in range(7)],
                            [rng.randint(-128, 127) for _ in range(8)]) for _ in range(16)]
        self.ensemble = model.Ensemble(trees, model.Settings(700, 700, (30, 100, 300), (4, 6)))
        self.top = model.Top(self.num_trees)

    def load(self, image=0, ensemble=None):
        for word in write_words(64 * image, ensemble_image(ensemble or self.ensemble)):
            self.top.cluster_word(word)
        self.top.cluster_word(model.load_header(image))

    def tracks(self, bx, words, count=None):
        self.top.track_word(model.event_header(bx, len(words) if count is None else count))
        for word in words:
            self.top.track_word(word)

    def clusters(self, bx, words, count=None):
        self.top.cluster_word(model.event_header(bx, len(words) if count is None else count))
        for word in words:
            self.top.cluster_word(word)

    def out(self):
        result = [(model.decode_candidate(word), last) for word, last in self.top.candidates]
        self.top.candidates.clear()
        return result

    def test_empty_events(self):
        self.load()
        self.tracks(1, [plain_track()])
        self.clusters(1, [])
        self.tracks(2, [])
        self.clusters(2, [plain_cluster()])
        result = self.out()
        self.assertEqual(len(result), 2)
        self.assertTrue(result[0][0]["empty"] and result[0][1])
        self.assertEqual(result[0][0]["energy"], 0)
        self.assertFalse(result[1][0]["match"] or result[1][0]["empty"])

    def test_overflow_and_truncation(self):
        self.load()
        self.tracks(1, [plain_track()] * 130)
        self.clusters(1, [plain_cluster()] * 30)
        self.tracks(2, [plain_track()] * 3, count=9)
        self.clusters(2, [plain_cluster()], count=4)
        self.tracks(3, [])
        self.clusters(3, [])
        result = self.out()
        self.assertEqual(len(result), 24 + 1 + 1)
        self.assertTrue(all(r[0]["trk_overflow"] and r[0]["clu_overflow"] for r in result[:24]))
        self.assertTrue(result[24][0]["truncated"] and result[24][1])
        self.assertFalse(result[25][0]["truncated"])

    def test_stray_words_and_track_configuration(self):
        self.top.track_word(plain_track())
        self.top.cluster_word(model.config_data(5))
        self.load()
        self.tracks(1, [plain_track()] * 2)
        self.top.track_word(plain_track())
        self.top.track_word(model.write_header(0, 1))
        self.top.track_word(model.config_data(1))
        self.clusters(1, [plain_cluster()])
        self.top.cluster_word(plain_cluster())
        self.tracks(2, [plain_track()], count=3)
        self.top.track_word(model.config_data(7))
        self.top.track_word(plain_track())
        self.top.track_word(model.load_header(0))
        self.top.track_word(plain_track())
        self.clusters(2, [plain_cluster()])
        self.tracks(3, [])
        self.clusters(3, [])
        result = self.out()
        self.assertEqual([r[0]["truncated"] for r in result], [0, 1, 0])

    def test_age_at_the_wrap(self):
        self.assertTrue(model.is_newer(0, 3546))
        self.assertFalse(model.is_newer(3546, 0))
        self.assertTrue(model.is_newer(1781, 0))
        self.assertFalse(model.is_newer(1782, 0))
        self.assertTrue(model.is_newer(3563, 1782))
        self.load()
        self.clusters(3546, [plain_cluster()])
        self.tracks(0, [plain_track()])
        self.clusters(0, [plain_cluster()])
        self.tracks(3546, [plain_track()])
        self.tracks(18, [plain_track()])
        self.clusters(18, [plain_cluster()])
        result = self.out()
        self.assertEqual([(r[0]["bx"], r[0]["lost_trk"], r[0]["lost_clu"]) for r in result],
                         [(0, 0, 1), (18, 1, 0)])

    def test_lost_counts_saturate(self):
        self.load()
        for bx in range(20):
            self.clusters(bx, [])
        self.tracks(20, [])
        self.clusters(20, [])
        self.assertEqual(self.out()[0][0]["lost_clu"], 15)

    def test_reset(self):
        self.load()
        self.tracks(4, [plain_track()])
        self.clusters(4, [plain_cluster()])
        self.assertEqual(self.out()[0][0]["match"], 1)
        self.clusters(5, [])
        self.tracks(6, [plain_track()], count=3)
        self.top.cluster_word(model.write_header(0, 2))
        self.top.cluster_word(model.config_data(0))
        self.top.reset()
        self.top.track_word(plain_track())
        self.top.cluster_word(model.config_data(0))
        self.tracks(7, [plain_track()])
        self.clusters(7, [plain_cluster()])
        fields = self.out()[0][0]
        self.assertEqual((fields["lost_clu"], fields["not_loaded"], fields["match"]), (0, 1, 0))
        self.top.cluster_word(model.load_header(0))
        self.tracks(8, [plain_track()])
        self.clusters(8, [plain_cluster()])
        fields = self.out()[0][0]
        self.assertEqual((fields["not_loaded"], fields["match"]), (0, 1))

    def test_reset_behind_a_waiting_load_is_refused(self):
        self.load()
        self.clusters(1, [plain_cluster()])
        with self.assertRaises(model.CaseError):
            self.top.reset()

    def test_load_uses_contents_at_the_command(self):
        other = single_feature_ensemble(5, 100, 16, model.Settings(0, 0, (0, 0, 0), (0, 0)))
        self.load()
        self.tracks(1, [plain_track()])
        self.clusters(1, [plain_cluster()])
        self.top.cluster_word(model.load_header(0))
        for word in write_words(0, ensemble_image(other)):
            self.top.cluster_word(word)
        self.tracks(2, [plain_track(eta=5)])
        self.clusters(2, [plain_cluster()])
        self.top.cluster_word(model.load_header(0))
        self.tracks(3, [plain_track(eta=5)])
        self.clusters(3, [plain_cluster()])
        result = [r[0]["match"] for r in self.out()]
        self.assertEqual(result, [1, 1, 0])

    def test_write_wraps_and_cut_write(self):
        self.top.cluster_word(model.write_header(127, 2))
        for half in (1, 2, 3, 4):
            self.top.cluster_word(model.config_data(half))
        self.assertEqual(self.top.memory[127], 2 << 32 | 1)
        self.assertEqual(self.top.memory[0], 4 << 32 | 3)
        self.top.cluster_word(model.write_header(10, 2))
        for half in (5, 6, 7):
            self.top.cluster_word(model.config_data(half))
        self.top.cluster_word(model.write_header(20, 0))
        self.top.cluster_word(model.config_data(8))
        self.assertEqual(self.top.memory[10], 6 << 32 | 5)
        self.assertIsNone(self.top.memory[11])

    def test_timeout_needs_a_long_silence(self):
        items = [("P", 0)] + [("C", word) for word in write_words(0, ensemble_image(self.ensemble))]
        items += [("C", model.event_header(40, 1)), ("C", plain_cluster()), ("C", model.load_header(0))]
        late = [("T", model.event_header(40, 0)), ("T", model.event_header(58, 1)), ("T", plain_track()),
                ("C", model.event_header(58, 1)), ("C", plain_cluster())]
        result, _ = model.run_top_case(items + [("P", 1600)] + late, self.num_trees)
        fields = [model.decode_candidate(item[1]) for item in result if item[0] == "E"]
        self.assertEqual([(f["bx"], f["lost_trk"], f["lost_clu"]) for f in fields], [(58, 1, 1)])
        with self.assertRaises(model.CaseError):
            model.run_top_case(items + [("P", 700)] + late, self.num_trees)


def forced(ensemble, fault, num_trees):
    """The ensemble as a tile with this register bit stuck holds it."""
    register, bit, stuck = fault

    def stick(value):
        return value & ~(1 << bit) | stuck << bit

    trees = [model.Tree(list(tree.nodes), list(tree.leaves)) for tree in ensemble.trees[:num_trees]]
    values = gen_cases.setting_values(ensemble.settings)
    if register[0] == "node":
        tree = trees[register[1]]
        tree.nodes[register[2]] = model.split_node_field(stick(model.node_field(*tree.nodes[register[2]])))
    elif register[0] == "leaf":
        tree = trees[register[1]]
        tree.leaves[register[2]] = model.to_signed(stick(model.to_unsigned(tree.leaves[register[2]], 8)), 8)
    else:
        position = [name for name, _ in gen_cases.SETTING_REGISTERS].index(register[0])
        values[position] = stick(values[position])
    return model.Ensemble(trees, gen_cases.settings_from_values(values))


class RegisterWalk(unittest.TestCase):
    def test_fault_list(self):
        faults = gen_cases.RegisterFaults(9)
        self.assertEqual(len(faults.names), 2 * (9 * (7 * 16 + 8 * 8) + 2 * 12 + 3 * 10 + 2 * 4))
        self.assertEqual(faults.all.bit_length(), len(faults.names))

    def test_threshold_and_window_faults(self):
        num_trees = 8
        settings = model.Settings(500, 4095, (100, 300, 700), (4, 7))
        tree = model.Tree([(10, 100)] * 7, list(range(8)))
        ensemble = model.Ensemble([tree] * num_trees, settings)
        faults = gen_cases.RegisterFaults(num_trees)
        found = faults.detected(ensemble, plain_track(eta=100), plain_cluster(eta=100))
        # 100 = 0b000001100100: setting a clear bit raises the threshold past the feature
        self.assertTrue(found & faults.fault(("node", 5, 0), 0, 1))
        self.assertFalse(found & faults.fault(("node", 5, 6), 11, 0))
        self.assertFalse(found & faults.fault(("node", 5, 0), 2, 1))
        self.assertFalse(found & faults.fault(("node", 5, 1), 0, 1))
        self.assertTrue(found & faults.fault(("leaf", 2, 7), 0, 0))
        self.assertFalse(found & faults.fault(("leaf", 2, 6), 1, 0))
        # deta 501 is just outside the window: only a larger window shows it
        found = faults.detected(ensemble, plain_track(eta=601), plain_cluster(eta=100))
        self.assertTrue(found & faults.fault(("win_eta",), 1, 1))
        self.assertFalse(found & faults.fault(("win_eta",), 2, 0))
        self.assertFalse(found & faults.fault(("leaf", 0, 7), 0, 0))

    def test_walk_sees_every_fault(self):
        num_trees = model.read_num_trees()
        walk = gen_cases.register_walk(gen_cases.WALK_SEED, num_trees)
        self.assertEqual(walk.covered, walk.faults.all)
        rng = random.Random(4)
        sample = rng.sample(walk.faults.names, 60)
        sample += [(("node", 13, 1), 9, 0), (("node", 3, 4), 2, 1), (("win_phi",), 11, 0),
                   (("hits_min1",), 0, 1)]
        for fault in sample:
            changed = False
            for phase in walk.phases:
                bad = forced(phase.view, fault, num_trees)
                for track, clusters in phase.bundles:
                    for cluster in clusters:
                        good_valid, good_score = model.pair_result(phase.view, track, cluster)
                        bad_valid, bad_score = model.pair_result(bad, track, cluster)
                        changed |= good_valid != bad_valid or (good_valid and good_score != bad_score)
            self.assertTrue(changed, fault)


if __name__ == "__main__":
    unittest.main(verbosity=2)
