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


def request_group(id, fill, absent=()):
    """Beats of a request whose fields in `absent` carry tag bit 4."""
    beats = []
    for own in range(8):
        partners = {partner: fill(own, partner) for partner in range(16) if partner != own}
        beats.append(ffm.pack_beat(ffm.feature(own, id, partners, int(own in absent))))
    return beats


def silenced(fill, fields):
    """The fill with every vector of `fields` at zero, so that their pairs add nothing in revision A."""
    def silent(own, partner):
        vector = fill(own, partner)
        return (0, 0, 0, 0) if own in fields else vector
    return silent


def scores(results):
    return [ffm.unpack_result(value)[1] for value in results]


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


class AbsentFieldTest(unittest.TestCase):
    """Revision B: tag bit 4 of a request-field beat removes that field's pairs."""

    def both_models(self, stream, revision="B"):
        top = ffm.FfmModel(revision).run(stream).results
        self.assertEqual(ffm.SliceModel(revision).run(stream).results, top)
        return top

    def test_each_request_field_absent_alone(self):
        # a fresh seeded fill gives the same vectors each time
        candidate = group(CANDIDATE, 2, fill=seeded(12))
        full = scores(self.both_models(request_group(1, seeded(11)) + candidate, "A"))
        for field in range(8):
            stream = request_group(1, seeded(11), absent={field}) + candidate
            silent = request_group(1, silenced(seeded(11), {field})) + candidate
            expected = scores(ffm.FfmModel("A").run(silent).results)
            self.assertEqual(scores(self.both_models(stream)), expected, f"field {field}")
            self.assertNotEqual(expected, full, f"field {field} adds something in this stream")
            self.assertEqual(scores(self.both_models(stream, "A")), full, f"revision A, field {field}")

    def test_all_eight_absent(self):
        # only the 28 ad pairs remain: with every element at 1 that is 28 x 4
        ones = lambda own, partner: (1, 1, 1, 1)
        stream = request_group(1, ones, absent=set(range(8))) + group(CANDIDATE, 2, fill=ones)
        self.assertEqual(scores(self.both_models(stream)), [112])
        self.assertEqual(scores(self.both_models(stream, "A")), [480])

        stream = request_group(1, seeded(13), absent=set(range(8))) + group(CANDIDATE, 2, fill=seeded(14))
        expected = request_group(1, lambda own, partner: (0, 0, 0, 0)) + group(CANDIDATE, 2, fill=seeded(14))
        self.assertEqual(self.both_models(stream), ffm.FfmModel("A").run(expected).results)

    def test_bit_4_ignored_on_ad_fields(self):
        for absent in (set(), {2}, set(range(8))):
            plain = request_group(1, seeded(15), absent) + group(CANDIDATE, 2, fill=seeded(16))
            marked = request_group(1, seeded(15), absent) + group(CANDIDATE, 2, fill=seeded(16), absent=1)
            self.assertEqual(self.both_models(marked), self.both_models(plain), f"request absent {absent}")

        # one ad field marked alone, beside an absent request field
        marked = request_group(1, seeded(15), {2})
        for beat in group(CANDIDATE, 2, fill=seeded(16)):
            field = ffm.unpack_beat(beat).field
            marked.append(beat | 1 << 484 if field == 11 else beat)
        plain = request_group(1, seeded(15), {2}) + group(CANDIDATE, 2, fill=seeded(16))
        self.assertEqual(self.both_models(marked), self.both_models(plain))

        with self.assertRaises(ValueError):
            ffm.score({}, {}, absent={9})

    def test_worked_example(self):
        # the example of the interface: field 1 absent gives 3 - 5, field 0 absent gives -5
        def beats(request_absent=(), ad_absent=()):
            vectors = {(0, 1): (1, 1, 1, 1), (0, 8): (3, 0, 0, 0), (1, 0): (2, 2, 2, 2),
                       (8, 0): (1, 0, 0, 0), (8, 9): (-1, 0, 0, 0), (9, 8): (5, 0, 0, 0)}
            stream = []
            for own in range(16):
                partners = {partner: vector for (i, partner), vector in vectors.items() if i == own}
                absent = int(own in request_absent or own in ad_absent)
                stream.append(ffm.pack_beat(ffm.feature(own, 1 if own < 8 else 2, partners, absent)))
            return stream

        self.assertEqual(self.both_models(beats()), [0x00000002_00000006])
        self.assertEqual(self.both_models(beats({1})), [0x00000002_FFFFFFFE])
        self.assertEqual(self.both_models(beats({0})), [0x00000002_FFFFFFFB])
        self.assertEqual(self.both_models(beats(ad_absent={9})), [0x00000002_00000006])
        self.assertEqual(self.both_models(beats({0}), "A"), [0x00000002_00000006])

    def test_flags_replaced_when_slot_reused(self):
        # requests alternate between slots 14 and 15, so request 5 reuses the slot of request 1
        # and request 9 that of request 5; each must be scored with its own flags alone
        plan = [(1, {3}), (3, {5, 6}), (5, set()), (7, set(range(8))), (9, {0}), (11, set())]
        stream, expected = [], []
        for request, absent in plan:
            stream += request_group(request, seeded(request), absent)
            expected += request_group(request, silenced(seeded(request), absent))
            for candidate in (request + 100, request + 200):
                stream += group(CANDIDATE, candidate, fill=seeded(candidate))
                expected += group(CANDIDATE, candidate, fill=seeded(candidate))
        self.assertEqual(self.both_models(stream), ffm.FfmModel("A").run(expected).results)

        # each request and its two candidates take 24 beats; request 5 overwrites every flag of slot 14
        slice_model = ffm.SliceModel("B")
        slice_model.run(stream[:48])
        self.assertEqual(slice_model.latest, 15)
        self.assertEqual(slice_model.flags, {14: [0, 0, 0, 1, 0, 0, 0, 0], 15: [0, 0, 0, 0, 0, 1, 1, 0]})
        slice_model.run(stream[48:56])
        self.assertEqual(slice_model.latest, 14)
        self.assertEqual(slice_model.flags, {14: [0] * 8, 15: [0, 0, 0, 0, 0, 1, 1, 0]})

    def test_bit_4_clear_gives_revision_a(self):
        rng = random.Random(17)
        stream = []
        for request in range(6):
            stream += group(REQUEST, 1000 + request, fill=seeded(rng.getrandbits(16)), reserved=rng.getrandbits(3))
            for candidate in range(rng.choice([0, 1, 4, 9])):
                stream += group(CANDIDATE, 2000 + 16 * request + candidate, fill=seeded(rng.getrandbits(16)),
                                absent=rng.getrandbits(1))
        self.assertEqual(self.both_models(stream), self.both_models(stream, "A"))

        # every committed case without bit 4 on a request beat holds for both revisions
        for name in ("basic", "extremes", "requests_0_0_64", "same_slice", "slice_groups"):
            beats = ffm.read_hex(gen_cases.CASES / f"{name}.beats.hex")
            self.assertFalse(any(ffm.unpack_beat(beat).absent for beat in beats), name)
            self.assertEqual(ffm.FfmModel("B").run(beats).results, ffm.FfmModel("A").run(beats).results, name)

    def test_malformed_case_differs_between_revisions(self):
        beats = ffm.read_hex(gen_cases.CASES / "malformed.beats.hex")
        revision_a, revision_b = ffm.FfmModel("A").run(beats), ffm.FfmModel("B").run(beats)
        self.assertNotEqual(revision_a.results, revision_b.results)
        self.assertEqual(revision_a.summary(), revision_b.summary())
        self.assertEqual(outcomes(revision_a), outcomes(revision_b))

    def test_unknown_revision(self):
        for build in (ffm.FfmModel, ffm.SliceModel, ffm.Dispatcher):
            with self.assertRaises(ValueError):
                build(revision="C")


class ReserveTest(unittest.TestCase):
    """Revision B: one candidate credit per slice is kept for a new request's first candidate."""

    def test_backlog_of_one_request(self):
        # with no result leaving, revision A puts 56 candidates in the slices and revision B 52
        for revision, held, credits in (("A", 56, [0, 0, 0, 0]), ("B", 52, [1, 1, 1, 1])):
            dispatcher = ffm.Dispatcher(revision=revision)
            dispatcher.send_request(1)
            sent = 0
            while dispatcher.can_send(CANDIDATE):
                self.assertEqual(dispatcher.send_candidate(sent), sent % 4)
                sent += 1
            self.assertEqual((sent, dispatcher.candidate_credits), (held, credits), revision)

    def test_worked_example(self):
        # the example of the interface: R1 with 58 candidates, then R2 and d1, while out_ready is
        # low and only the two results that the output buffer takes leave the slices
        expected = {"A": (58, [0, 0, 0, 0], 1), "B": (54, [1, 1, 1, 1], 4)}
        for revision, (sent_while_held, credits, leaves_before_first) in expected.items():
            dispatcher = ffm.Dispatcher(revision=revision)
            groups = [(REQUEST, 1)] + [(CANDIDATE, 100 + n) for n in range(1, 59)] + [(REQUEST, 2), (CANDIDATE, 201)]
            buffered = sent = 0
            while groups:
                kind, id = groups[0]
                if not dispatcher.can_send(kind):
                    if buffered == 2:
                        break
                    dispatcher.result_leaves()
                    buffered += 1
                    continue
                groups.pop(0)
                if kind == REQUEST:
                    dispatcher.send_request(id)
                else:
                    dispatcher.send_candidate(id)
                    sent += 1
            self.assertEqual((sent, len(dispatcher.order), dispatcher.candidate_credits),
                             (sent_while_held, sent_while_held - 2, credits), revision)

            # out_ready rises: results leave one at a time until d1 is sent
            leaves = 0
            for kind, id in groups:
                while not dispatcher.can_send(kind):
                    dispatcher.result_leaves()
                    leaves += 1
                if kind == REQUEST:
                    dispatcher.send_request(id)
                    if revision == "B":
                        # R1's candidates still fill 13 slots of every slice
                        self.assertEqual([dispatcher.held_candidates(number) for number in range(4)], [13] * 4)
                elif id == 201:
                    self.assertEqual(dispatcher.send_candidate(id), 2)
                else:
                    dispatcher.send_candidate(id)
            self.assertEqual(leaves, leaves_before_first, revision)

    def test_first_candidate_definition(self):
        dispatcher = ffm.Dispatcher(revision="B")
        self.assertEqual(dispatcher.credits_needed, 2)

        # a request without candidates, then another: the candidate after the second is first
        dispatcher.send_request(1)
        self.assertEqual(dispatcher.credits_needed, 1)
        dispatcher.send_request(2)
        self.assertEqual(dispatcher.credits_needed, 1)
        dispatcher.send_candidate(3)
        self.assertEqual(dispatcher.credits_needed, 2)
        dispatcher.send_candidate(4)
        self.assertEqual(dispatcher.credits_needed, 2)

        # requests of zero and one candidate back to back: every candidate is a first one
        dispatcher = ffm.Dispatcher(revision="B")
        for request in range(10):
            dispatcher.send_request(request)
            if request % 2:
                self.assertEqual(dispatcher.credits_needed, 1)
                dispatcher.send_candidate(100 + request)
                dispatcher.result_leaves()
        self.assertTrue(all(is_first for _, _, _, is_first in dispatcher.order))

    def test_slice_at_one_credit(self):
        dispatcher = ffm.Dispatcher(revision="B")
        dispatcher.send_request(1)
        dispatcher.candidate_credits = [1, 1, 3, 1]

        # the first candidate takes the slice at the pointer, even at its last credit
        self.assertEqual(dispatcher.send_candidate(2), 0)
        self.assertEqual(dispatcher.candidate_credits, [0, 1, 3, 1])

        # a later candidate passes over slices with one credit
        self.assertEqual(dispatcher.send_candidate(3), 2)
        self.assertEqual(dispatcher.send_candidate(4), 2)
        self.assertFalse(dispatcher.can_send(CANDIDATE))
        self.assertEqual(dispatcher.candidate_credits, [0, 1, 1, 1])

    def test_random_streams(self):
        # whatever the result timing: the choice stays cyclic, every slice has a credit when a
        # request has been sent, so its first candidate never waits, and a slice never counts more
        # than 13 candidates that are not first candidates
        rng = random.Random(19)
        first_at_last_credit = others_held = 0
        for _ in range(30):
            dispatcher = ffm.Dispatcher(revision="B")
            sent = 0
            for request in range(40):
                while not dispatcher.can_send(REQUEST):
                    dispatcher.result_leaves()
                dispatcher.send_request(request)
                self.assertNotIn(0, dispatcher.candidate_credits)
                for candidate in range(rng.choice([0, 1, 2, 3, 5, 14, 40, 60])):
                    if rng.random() < 0.1:
                        for _ in range(min(rng.randint(0, 3), len(dispatcher.order))):
                            dispatcher.result_leaves()
                    if candidate == 0:
                        self.assertTrue(dispatcher.can_send(CANDIDATE))
                        first_at_last_credit += dispatcher.candidate_credits[dispatcher.pointer] == 1
                    elif not dispatcher.can_send(CANDIDATE):
                        others_held += 1 in dispatcher.candidate_credits
                    while not dispatcher.can_send(CANDIDATE):
                        dispatcher.result_leaves()
                    self.assertEqual(dispatcher.send_candidate(sent), sent % 4)
                    sent += 1
                    for number in range(4):
                        self.assertLessEqual(dispatcher.held_candidates(number, first=False), 13)

        # the streams must reach the reserve both ways
        self.assertGreater(first_at_last_credit, 20)
        self.assertGreater(others_held, 200)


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
