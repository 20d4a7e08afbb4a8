"""Tests of the reference model and the case generator."""

import filecmp
import random
import sys
import tempfile
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import ffm_model as ffm  # noqa: E402
import gen_cases  # noqa: E402
from ffm_model import CANDIDATE, REQUEST  # noqa: E402


def group(kind, id, fields=None, fill=None, absent=0, reserved=0):
    """Beats of one group; every vector is `fill(own, partner)`, zero by default."""
    if fields is None:
        fields = range(8) if kind == REQUEST else range(8, 16)
    fill = fill or (lambda own, partner: (0, 0, 0, 0))
    beats = []
    for own in fields:
        partners = {partner: fill(own, partner) for partner in range(16) if partner != own}
        beats.append(ffm.pack_beat(ffm.feature(own, id, partners, absent, reserved)))
    return beats


def seeded(seed):
    rng = random.Random(seed)
    return lambda own, partner: tuple(rng.randint(-128, 127) for _ in range(4))


def outcomes(model):
    return [(group.kind, group.id, group.reason) for group in model.groups]


class FormatTest(unittest.TestCase):

    def test_beat_layout(self):
        # field 5 keeps its vector for partner 7 at position 6, element 2 in bits 215:208
        beat = ffm.feature(5, 0x123456, {7: (0, 0, -1, 0)}, absent=1, reserved=5)
        self.assertEqual(ffm.pack_beat(beat), 0x123456B5 << 480 | 0xFF << 208)
        self.assertEqual(ffm.unpack_beat(ffm.pack_beat(beat)), beat)

    def test_vector_positions(self):
        self.assertEqual(ffm.vector_index(0, 1), 0)
        self.assertEqual(ffm.vector_index(1, 0), 0)
        self.assertEqual(ffm.vector_index(15, 14), 14)
        self.assertEqual(ffm.vector_index(8, 9), 8)
        self.assertEqual([ffm.partner_field(3, k) for k in (2, 3, 14)], [2, 4, 15])

    def test_result_layout(self):
        self.assertEqual(ffm.pack_result(0xABCDEF, -2), 0x00ABCDEF_FFFFFFFE)
        self.assertEqual(ffm.unpack_result(0x00ABCDEF_FFFFFFFE), (0xABCDEF, -2))


class ScoreTest(unittest.TestCase):

    def test_hand_computed(self):
        vectors = {
            (0, 1): (1, 2, 3, 4), (1, 0): (5, 6, 7, 8),  # 5 + 12 + 21 + 32 = 70
            (2, 9): (-128, -128, 0, 0), (9, 2): (127, -128, 0, 0),  # -16256 + 16384 = 128
            (8, 15): (-1, 0, 0, 3), (15, 8): (10, 0, 0, -2),  # -10 - 6 = -16
            (3, 4): (100, 100, 100, 100),  # partner vector is zero
        }
        beats = []
        for own in range(16):
            partners = {partner: vector for (i, partner), vector in vectors.items() if i == own}
            beats.append(ffm.pack_beat(ffm.feature(own, 0x00BEEF if own < 8 else 0xC0FFEE, partners)))

        # through the 512-bit beats, as the stream model sees them
        features = {own: ffm.unpack_beat(beat) for own, beat in enumerate(beats)}
        request = {i: features[i] for i in range(8)}
        candidate = {i: features[i] for i in range(8, 16)}
        self.assertEqual(ffm.score(request, candidate), 182)
        self.assertEqual(ffm.FfmModel().run(beats).results, [0x00C0FFEE_000000B6])
        self.assertEqual(ffm.SliceModel().run(beats).results, [0x00C0FFEE_000000B6])

    def test_largest_magnitudes(self):
        def features(fill):
            return {own: ffm.feature(own, 1, {p: fill(own, p) for p in range(16) if p != own}) for own in range(16)}

        for fill, expected in ((gen_cases.constant(-128), 120 * 4 * 16384),
                               (gen_cases.opposite_signs, -120 * 4 * 16256)):
            every = features(fill)
            request = {i: every[i] for i in range(8)}
            candidate = {i: every[i] for i in range(8, 16)}
            self.assertEqual(ffm.score(request, candidate), expected)


class FramingTest(unittest.TestCase):

    def run_stream(self, *groups):
        return ffm.FfmModel().run([beat for beats in groups for beat in beats])

    def test_good_stream(self):
        model = self.run_stream(group(REQUEST, 1, fill=seeded(1)), group(CANDIDATE, 2, fill=seeded(2)),
                                group(CANDIDATE, 3, fill=seeded(3)))
        self.assertEqual(model.summary(), (0, 0, 2, 24))
        self.assertEqual([ffm.unpack_result(value)[0] for value in model.results], [2, 3])

    def test_orphan_candidate(self):
        model = self.run_stream(group(CANDIDATE, 2), group(REQUEST, 1), group(CANDIDATE, 3))
        self.assertEqual(outcomes(model)[0], (CANDIDATE, 2, ffm.ORPHAN_CANDIDATE))
        self.assertEqual(model.summary(), (1 << 3, 1, 1, 24))

    def test_repeated_field(self):
        # fields 0 1 2 then 1 again: 0 1 2 are dropped and the second 1 opens the next group
        model = self.run_stream(group(REQUEST, 1, fields=[0, 1, 2, 1, 3, 4, 5, 6, 7, 0, 2]), group(CANDIDATE, 3))
        self.assertEqual(outcomes(model), [(REQUEST, 1, ffm.REPEATED_FIELD), (REQUEST, 1, None), (CANDIDATE, 3, None)])
        self.assertEqual(model.groups[1].first_beat, 3)
        self.assertEqual(model.summary(), (1 << 0, 1, 1, 19))

    def test_short_group_other_kind(self):
        model = self.run_stream(group(REQUEST, 1), group(CANDIDATE, 2, fields=[8, 9, 10]), group(REQUEST, 4),
                                group(CANDIDATE, 5))
        self.assertEqual(outcomes(model)[1], (CANDIDATE, 2, ffm.SHORT_GROUP))
        self.assertEqual(model.summary(), (1 << 1, 1, 1, 27))

    def test_short_group_other_id(self):
        model = self.run_stream(group(REQUEST, 1), group(CANDIDATE, 2, fields=[15, 14]), group(CANDIDATE, 3))
        self.assertEqual(outcomes(model)[1:], [(CANDIDATE, 2, ffm.SHORT_GROUP), (CANDIDATE, 3, None)])
        self.assertEqual(model.summary(), (1 << 1, 1, 1, 18))

    def test_repeated_id(self):
        model = self.run_stream(group(REQUEST, 1), group(CANDIDATE, 2), group(CANDIDATE, 2), group(CANDIDATE, 3))
        self.assertEqual(outcomes(model)[2], (CANDIDATE, 2, ffm.REPEATED_ID))
        self.assertEqual(model.summary(), (1 << 2, 1, 2, 32))

    def test_repeated_id_across_short_group(self):
        # a short group never becomes the last id
        model = self.run_stream(group(REQUEST, 1), group(CANDIDATE, 2), group(CANDIDATE, 9, fields=[8]),
                                group(CANDIDATE, 2))
        self.assertEqual(outcomes(model)[3], (CANDIDATE, 2, ffm.REPEATED_ID))
        self.assertEqual(model.error, 1 << 1 | 1 << 2)

    def test_dropped_request(self):
        # a request that lost a beat takes its candidates with it until the next good request
        model = self.run_stream(group(REQUEST, 1, fields=[0, 1, 2, 3, 5, 6, 7]), group(CANDIDATE, 2),
                                group(CANDIDATE, 3), group(REQUEST, 4), group(CANDIDATE, 5))
        self.assertEqual([reason for _, _, reason in outcomes(model)],
                         [ffm.SHORT_GROUP, ffm.DROPPED_REQUEST, ffm.DROPPED_REQUEST, None, None])
        self.assertEqual(model.summary(), (1 << 1 | 1 << 4, 3, 1, 39))

    def test_request_with_repeated_id_drops_candidates(self):
        model = self.run_stream(group(REQUEST, 1), group(CANDIDATE, 2), group(REQUEST, 2), group(CANDIDATE, 3))
        self.assertEqual([reason for _, _, reason in outcomes(model)],
                         [None, None, ffm.REPEATED_ID, ffm.DROPPED_REQUEST])

    def test_tag_bits_ignored(self):
        plain = self.run_stream(group(REQUEST, 1, fill=seeded(4)), group(CANDIDATE, 2, fill=seeded(5)))
        noisy = self.run_stream(group(REQUEST, 1, fill=seeded(4), absent=1, reserved=7),
                                group(CANDIDATE, 2, fill=seeded(5), absent=1, reserved=2))
        self.assertEqual(plain.results, noisy.results)
        self.assertEqual(noisy.error, 0)

    def test_clear(self):
        model = self.run_stream(group(CANDIDATE, 2))
        model.clear()
        self.assertEqual(model.summary(), (0, 0, 0, 0))


class SliceAndDispatcherTest(unittest.TestCase):

    def test_slice_matches_top(self):
        stream = group(REQUEST, 1, fill=seeded(6)) + group(CANDIDATE, 2, fill=seeded(7)) + \
            group(REQUEST, 3, fill=seeded(8)) + group(CANDIDATE, 4, fill=seeded(9))
        self.assertEqual(ffm.SliceModel().run(stream).results, ffm.FfmModel().run(stream).results)

    def test_slice_rejects_malformed_group(self):
        with self.assertRaises(ValueError):
            ffm.SliceModel().run(group(REQUEST, 1, fields=[0, 1, 2, 3, 4, 5, 6, 6]))

    def test_candidate_credits(self):
        dispatcher = ffm.Dispatcher()
        dispatcher.send_request(1)
        slices = [dispatcher.send_candidate(id) for id in range(56)]
        self.assertEqual(slices[:6], [0, 1, 2, 3, 0, 1])
        self.assertFalse(dispatcher.can_send(CANDIDATE))
        self.assertEqual(dispatcher.result_leaves(), (0, 0))
        self.assertEqual(dispatcher.send_candidate(56), 0)

    def test_request_credits(self):
        # the first request's slot frees only when its candidate has left
        dispatcher = ffm.Dispatcher()
        dispatcher.send_request(1)
        dispatcher.send_candidate(2)
        dispatcher.send_request(3)
        self.assertFalse(dispatcher.can_send(REQUEST))
        dispatcher.result_leaves()
        self.assertTrue(dispatcher.can_send(REQUEST))

        # requests without candidates free at once
        dispatcher.send_request(4)
        dispatcher.send_request(5)
        self.assertEqual(dispatcher.request_credits, [1, 1, 1, 1])

    def test_round_robin_is_cyclic(self):
        # results and credits come back in send order, so candidate n always goes to slice n mod 4
        rng = random.Random(7)
        for _ in range(20):
            groups = []
            for request in range(30):
                groups.append((REQUEST, request))
                groups += [(CANDIDATE, 0)] * rng.choice([0, 1, 2, 3, 5, 14, 40])
            slices = ffm.assign_slices(groups, leave=lambda d: rng.randint(0, len(d.order)))
            self.assertEqual(slices, [n % 4 for n in range(len(slices))])


class GeneratorTest(unittest.TestCase):

    def test_deterministic_and_committed(self):
        with tempfile.TemporaryDirectory() as first, tempfile.TemporaryDirectory() as second:
            gen_cases.generate(first)
            gen_cases.generate(second)
            names = sorted(path.name for path in Path(first).iterdir())
            match, mismatch, errors = filecmp.cmpfiles(first, second, names, shallow=False)
            self.assertEqual(mismatch + errors, [])

            # the committed cases must be what the generator writes now
            match, mismatch, errors = filecmp.cmpfiles(first, gen_cases.CASES, names, shallow=False)
            self.assertEqual(mismatch + errors, [], "tests/cases is stale: run python3 model/gen_cases.py")

    def test_files_small(self):
        for path in gen_cases.CASES.glob("*.hex"):
            self.assertLess(path.stat().st_size, 300_000, path.name)


if __name__ == "__main__":
    unittest.main()
