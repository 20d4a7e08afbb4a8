#!/usr/bin/env python3
"""Reference model of Ruapehu-FFM: beat and result formats, scores, ingress framing, slice and dispatcher.

Revision A is the base design. Revision B honours the absent bit of request-field beats (ECO 1)
and keeps one candidate slot per slice for a new request's first candidate (ECO 2).
"""

import argparse
import sys
from collections import deque
from dataclasses import dataclass, field

FIELDS = 16
REQUEST_FIELDS = 8
GROUP_BEATS = 8
VECTORS = 15
ELEMENTS = 4
MASK24 = (1 << 24) - 1
MASK32 = (1 << 32) - 1

REQUEST = "request"
CANDIDATE = "candidate"

REVISIONS = ("A", "B")

# ERROR register bits
REPEATED_FIELD = "REPEATED_FIELD"
SHORT_GROUP = "SHORT_GROUP"
REPEATED_ID = "REPEATED_ID"
ORPHAN_CANDIDATE = "ORPHAN_CANDIDATE"
DROPPED_REQUEST = "DROPPED_REQUEST"
ERROR_BITS = {
    REPEATED_FIELD: 0,
    SHORT_GROUP: 1,
    REPEATED_ID: 2,
    ORPHAN_CANDIDATE: 3,
    DROPPED_REQUEST: 4,
}

# request state of the framer
NONE = "NONE"
VALID = "VALID"
DROPPED = "DROPPED"


# Formats

def vector_index(own, partner):
    """Position in a beat of the vector that field `own` keeps for field `partner`."""
    if partner == own:
        raise ValueError(f"field {own} has no vector for itself")
    return partner if partner < own else partner - 1


def partner_field(own, index):
    return index if index < own else index + 1


def kind_of(field_number):
    return REQUEST if field_number < REQUEST_FIELDS else CANDIDATE


@dataclass(frozen=True)
class Beat:
    field: int
    id: int
    vectors: tuple  # 15 vectors of 4 signed elements, in beat order
    absent: int = 0
    reserved: int = 0

    @property
    def kind(self):
        return kind_of(self.field)

    def vector_for(self, partner):
        return self.vectors[vector_index(self.field, partner)]


def pack_beat(beat):
    value = 0
    for k, vector in enumerate(beat.vectors):
        for e, element in enumerate(vector):
            if not -128 <= element <= 127:
                raise ValueError(f"element {element} is not INT8")
            value |= (element & 0xFF) << (32 * k + 8 * e)
    tag = (beat.field & 0xF) | (beat.absent & 1) << 4 | (beat.reserved & 0x7) << 5 | (beat.id & MASK24) << 8
    return value | tag << 480


def unpack_beat(value):
    vectors = []
    for k in range(VECTORS):
        word = value >> (32 * k)
        vectors.append(tuple(to_int8(word >> (8 * e)) for e in range(ELEMENTS)))
    tag = value >> 480 & MASK32
    return Beat(field=tag & 0xF, id=tag >> 8 & MASK24, vectors=tuple(vectors),
                absent=tag >> 4 & 1, reserved=tag >> 5 & 0x7)


def feature(field_number, id, partner_vectors, absent=0, reserved=0):
    """Build a beat from a mapping partner field -> vector (missing partners are zero)."""
    vectors = [(0,) * ELEMENTS] * VECTORS
    for partner, vector in partner_vectors.items():
        vectors[vector_index(field_number, partner)] = tuple(vector)
    return Beat(field_number, id, tuple(vectors), absent, reserved)


def pack_result(id, score):
    return (id & MASK24) << 32 | (score & MASK32)


def unpack_result(value):
    return value >> 32 & MASK24, to_int32(value)


def to_int8(value):
    value &= 0xFF
    return value - 0x100 if value & 0x80 else value


def to_int32(value):
    value &= MASK32
    return value - (1 << 32) if value & (1 << 31) else value


# Scores

def check_revision(revision):
    if revision not in REVISIONS:
        raise ValueError(f"revision {revision!r} is not one of {REVISIONS}")


def dot(a, b):
    return sum(x * y for x, y in zip(a, b))


def absent_fields(request, revision="A"):
    """Request fields that a request group marks absent; revision A ignores the bit."""
    check_revision(revision)
    if revision == "A":
        return frozenset()
    return frozenset(number for number, beat in request.items() if number < REQUEST_FIELDS and beat.absent)


def score(request, candidate, absent=frozenset()):
    """INT32 score of a candidate; both arguments map field -> Beat (fields 0..7 and 8..15).

    Every pair that includes a field in `absent` adds nothing. Only request fields can be absent.
    """
    features = {**request, **candidate}
    if sorted(features) != list(range(FIELDS)):
        raise ValueError("a score needs fields 0 to 15 exactly once")
    if any(number >= REQUEST_FIELDS for number in absent):
        raise ValueError("only request fields can be absent")
    total = 0
    for i in range(FIELDS):
        for j in range(i + 1, FIELDS):
            if i in absent or j in absent:
                continue
            total += dot(features[i].vector_for(j), features[j].vector_for(i))
    return to_int32(total)


# Ingress stream

@dataclass
class Group:
    kind: str
    id: int
    first_beat: int  # stream index of its first beat
    features: dict = field(default_factory=dict)
    accepted: bool = False
    reason: str = None  # error name when dropped
    score: int = None  # candidates that were accepted

    @property
    def beats(self):
        return len(self.features)


class FfmModel:
    """Accepted ingress beats in, results and register state out, as ffm_top behaves."""

    def __init__(self, revision="A"):
        check_revision(revision)
        self.revision = revision
        self.reset()

    def reset(self):
        self.open = None
        self.last_id = None  # None while last_id_valid is 0
        self.request_state = NONE
        self.request = None
        self.results = []
        self.groups = []
        self.error = 0
        self.beats = 0
        self.dropped = 0
        self.results_delivered = 0
        self.beats_seen = 0  # stream index since reset, not cleared by CLEAR

    def clear(self):
        """CONTROL.CLEAR: error bits and counters to zero."""
        self.error = 0
        self.beats = 0
        self.dropped = 0
        self.results_delivered = 0

    def accept(self, value):
        beat = unpack_beat(value) if isinstance(value, int) else value
        index = self.beats_seen
        self.beats_seen += 1
        self.beats = (self.beats + 1) & MASK32

        # end of the open group
        if self.open is not None:
            if beat.kind != self.open.kind or beat.id != self.open.id:
                self._drop(self.open, SHORT_GROUP)
                self.open = None
            elif beat.field in self.open.features:
                self._drop(self.open, REPEATED_FIELD)
                self.open = None

        if self.open is None:
            self.open = Group(beat.kind, beat.id, index)
        self.open.features[beat.field] = beat

        if self.open.beats == GROUP_BEATS:
            group, self.open = self.open, None
            self._complete(group)

    def run(self, values):
        for value in values:
            self.accept(value)
        return self

    def _complete(self, group):
        if self.last_id is not None and group.id == self.last_id:
            self._drop(group, REPEATED_ID)
        elif group.kind == REQUEST:
            self._take(group)
            self.request_state = VALID
            self.request = group.features
        elif self.request_state == VALID:
            group.score = score(self.request, group.features, absent_fields(self.request, self.revision))
            self._take(group)
            self.results.append(pack_result(group.id, group.score))
            self.results_delivered = (self.results_delivered + 1) & MASK32
        elif self.request_state == NONE:
            self._drop(group, ORPHAN_CANDIDATE)
        else:
            self._drop(group, DROPPED_REQUEST)
        self.last_id = group.id

    def _take(self, group):
        group.accepted = True
        self.groups.append(group)

    def _drop(self, group, reason):
        group.reason = reason
        self.groups.append(group)
        self.error |= 1 << ERROR_BITS[reason]
        self.dropped = (self.dropped + 1) & MASK32
        if group.kind == REQUEST:
            self.request_state = DROPPED

    def summary(self):
        """ERROR, DROPPED, RESULTS and BEATS register values once every result has left."""
        return self.error, self.dropped, self.results_delivered, self.beats


# Slice

class SliceModel:
    """Well-formed groups in, as the dispatcher sends them to one slice; scores out in order.

    Requests alternate between request slots 14 and 15, and in revision B each slot keeps one
    absent flag per request field, written by that field's beat and kept until a later request
    in the same slot writes it again.
    """

    def __init__(self, revision="A"):
        check_revision(revision)
        self.revision = revision
        self.pending = []
        self.kind = None
        self.latest = 15  # the first request after reset takes slot 14
        self.slot = None
        self.requests = {14: None, 15: None}
        self.flags = {14: [0] * REQUEST_FIELDS, 15: [0] * REQUEST_FIELDS}
        self.results = []

    @property
    def request(self):
        return self.requests[self.latest]

    def accept(self, value):
        beat = unpack_beat(value) if isinstance(value, int) else value

        # kind and request slot from the first beat, as the slice decodes them
        if not self.pending:
            self.kind = kind_of(beat.field)
            if self.kind == REQUEST:
                self.slot = 14 if self.latest == 15 else 15
        if self.revision == "B" and self.kind == REQUEST and beat.kind == REQUEST:
            self.flags[self.slot][beat.field] = beat.absent

        self.pending.append(beat)
        if len(self.pending) < GROUP_BEATS:
            return
        group, self.pending = self.pending, []

        features = {beat.field: beat for beat in group}
        if len(features) != GROUP_BEATS or any(beat.kind != self.kind for beat in group):
            raise ValueError(f"malformed group at a slice: fields {[beat.field for beat in group]}")
        if self.kind == REQUEST:
            self.requests[self.slot] = features
            self.latest = self.slot
        elif self.request is None:
            raise ValueError("candidate before any request at a slice")
        else:
            flags = self.flags[self.latest]
            absent = frozenset(number for number in range(REQUEST_FIELDS) if flags[number])
            self.results.append(pack_result(group[0].id, score(self.request, features, absent)))

    def run(self, values):
        for value in values:
            self.accept(value)
        return self


# Dispatcher credits and order

@dataclass
class HeldRequest:
    id: int
    candidates: int = 0  # candidates of this request still in the slice


class Dispatcher:
    """Slice choice and credits of the dispatcher, with results leaving when the caller says.

    In revision B a candidate group that follows a request group (the request's first candidate)
    may take a slice's last candidate credit, and any other candidate group needs a slice with
    two or more.
    """

    def __init__(self, slices=4, candidate_credits=14, request_credits=2, order_depth=64, revision="A"):
        check_revision(revision)
        self.revision = revision
        self.slices = slices
        self.candidate_credits = [candidate_credits] * slices
        self.request_credits = [request_credits] * slices
        self.order_depth = order_depth
        self.pointer = 0
        self.after_request = False  # the last group sent was a request group
        self.order = deque()  # (slice, candidate id, its HeldRequest, first candidate)
        self.held = [[] for _ in range(slices)]  # requests in each slice, oldest first

    @property
    def credits_needed(self):
        """Candidate credits that a slice must have to take the next candidate group."""
        return 1 if self.revision == "A" or self.after_request else 2

    def can_send(self, kind):
        if kind == REQUEST:
            return all(self.request_credits)
        need = self.credits_needed
        return any(credits >= need for credits in self.candidate_credits) and len(self.order) < self.order_depth

    def send_request(self, id):
        assert self.can_send(REQUEST)
        for number in range(self.slices):
            self.request_credits[number] -= 1
            self.held[number].append(HeldRequest(id))
            self._free_requests(number)
        self.after_request = True

    def send_candidate(self, id):
        assert self.can_send(CANDIDATE)
        need = self.credits_needed

        # first slice with enough credits from the pointer
        for step in range(self.slices):
            number = (self.pointer + step) % self.slices
            if self.candidate_credits[number] >= need:
                break
        self.pointer = (number + 1) % self.slices

        self.candidate_credits[number] -= 1
        request = self.held[number][-1]
        request.candidates += 1
        self.order.append((number, id, request, self.after_request))
        self.after_request = False
        return number

    def held_candidates(self, number, first=None):
        """Candidates counted in slice `number`; only first candidates or only others if asked."""
        return sum(1 for slice_number, _, _, is_first in self.order
                   if slice_number == number and (first is None or is_first == first))

    def result_leaves(self):
        """The oldest result leaves its slice; returns (slice, candidate id)."""
        number, id, request, _ = self.order.popleft()
        self.candidate_credits[number] += 1
        request.candidates -= 1
        self._free_requests(number)
        return number, id

    def _free_requests(self, number):
        # a request slot frees once a later request is in and its own candidates have left
        held = self.held[number]
        while len(held) > 1 and held[0].candidates == 0:
            held.pop(0)
            self.request_credits[number] += 1


def assign_slices(groups, leave=None, dispatcher=None):
    """Slice of every candidate for accepted groups [(kind, id), ...] in order.

    `leave(dispatcher)` gives how many results leave before each group is sent; results
    also leave whenever the group can't be sent otherwise.
    """
    dispatcher = dispatcher or Dispatcher()
    slices = []
    for kind, id in groups:
        for _ in range(leave(dispatcher) if leave else 0):
            dispatcher.result_leaves()
        while not dispatcher.can_send(kind):
            dispatcher.result_leaves()
        if kind == REQUEST:
            dispatcher.send_request(id)
        else:
            slices.append(dispatcher.send_candidate(id))
    return slices


# Files

def read_hex(path):
    """Words of a $readmemh file (comments and blank lines skipped)."""
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                words.extend(int(token.replace("_", ""), 16) for token in line.split())
    return words


def format_result(value):
    id, result_score = unpack_result(value)
    return f"{value:016x}  id {id:06x}  score {result_score}"


def main(argv=None):
    parser = argparse.ArgumentParser(description="Score a beats file as ffm_top or one ffm_slice would.")
    parser.add_argument("beats", help="beats file, one 512-bit beat in hex per line")
    parser.add_argument("--slice", action="store_true", help="model one slice fed well-formed groups")
    parser.add_argument("--groups", action="store_true", help="list every group with its outcome")
    parser.add_argument("--revision", choices=REVISIONS, default="A", help="design revision (default A)")
    args = parser.parse_args(argv)

    beats = read_hex(args.beats)
    if args.slice:
        for value in SliceModel(args.revision).run(beats).results:
            print(format_result(value))
        return 0

    model = FfmModel(args.revision).run(beats)
    if args.groups:
        for group in model.groups:
            outcome = "accepted" if group.accepted else f"dropped {group.reason}"
            print(f"beat {group.first_beat:6d}  {group.kind:9s}  id {group.id:06x}  {outcome}")
    for value in model.results:
        print(format_result(value))
    error, dropped, results, beat_count = model.summary()
    print(f"ERROR {error:08x}  DROPPED {dropped}  RESULTS {results}  BEATS {beat_count}")
    if model.open is not None:
        print(f"open group at the end: {model.open.kind} id {model.open.id:06x}, {model.open.beats} beats")
    return 0


if __name__ == "__main__":
    sys.exit(main())
