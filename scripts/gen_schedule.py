#!/usr/bin/env python3
"""Write the slice's pair schedule, rtl/slice/ffm_schedule_pkg.sv, for every lane count from 3 to 6.

A candidate group reads the 92 field pairs that touch an ad field (K16 minus K8) and a request
group the 28 pairs among the request fields (K8). A step gives each lane one pair, and the pairs
of a step share no field, because each field's bank can be read once per cycle. We search for
the shortest such schedule by depth-first search with fixed orderings, so every run writes the
same file, and check the result before it is written.
"""

import argparse
import itertools
import sys
from pathlib import Path

FIELDS = 16
REQUEST_FIELDS = 8
MIN_LANES = 3
MAX_LANES = 6
SEARCH_LIMIT = 2_000_000

ROOT = Path(__file__).resolve().parent.parent
DEFAULT_OUTPUT = ROOT / "rtl" / "slice" / "ffm_schedule_pkg.sv"


class ScheduleError(Exception):
    pass


def candidate_pairs():
    return [(a, b) for a, b in itertools.combinations(range(FIELDS), 2) if b >= REQUEST_FIELDS]


def request_pairs():
    return list(itertools.combinations(range(REQUEST_FIELDS), 2))


def step_count(pairs, lanes):
    """Steps needed: every lane busy, and no fewer than the largest number of pairs of one field."""
    degree = max(sum(field in pair for pair in pairs) for field in range(FIELDS))
    return max(-(-len(pairs) // lanes), degree)


def step_sizes(pairs, steps):
    """Pairs per step, as even as possible, larger steps first."""
    base, extra = divmod(len(pairs), steps)
    return [base + 1] * extra + [base] * (steps - extra)


def schedule(pairs, lanes):
    """Split the pairs into steps of at most `lanes` pairs with no field twice in a step."""
    steps = step_count(pairs, lanes)
    sizes = step_sizes(pairs, steps)
    if sizes[0] > lanes:
        raise ScheduleError(f"{len(pairs)} pairs do not fit {steps} steps of {lanes} lanes")
    budget = [SEARCH_LIMIT]

    def degrees(remaining):
        count = [0] * FIELDS
        for a, b in remaining:
            count[a] += 1
            count[b] += 1
        return count

    def matchings(remaining, size, left_steps):
        """Matchings of `size` pairs that cover every field which needs all the steps left."""
        degree = degrees(remaining)
        tight = [field for field in range(FIELDS) if degree[field] == left_steps]
        order = sorted(remaining, key=lambda pair: (-(degree[pair[0]] + degree[pair[1]]), pair))

        def extend(chosen, used, start):
            budget[0] -= 1
            if budget[0] < 0:
                raise ScheduleError("search limit reached")
            open_tight = [field for field in tight if field not in used]
            if len(chosen) == size:
                if not open_tight:
                    yield list(chosen)
                return
            if len(open_tight) > 2 * (size - len(chosen)):
                return
            if open_tight:
                # the first uncovered tight field must be in the next pair
                field = open_tight[0]
                options = [pair for pair in order if field in pair and pair[0] not in used and pair[1] not in used]
                for pair in options:
                    yield from extend(chosen + [pair], used | set(pair), start)
                return
            for index in range(start, len(order)):
                pair = order[index]
                if pair[0] in used or pair[1] in used:
                    continue
                yield from extend(chosen + [pair], used | set(pair), index + 1)

        yield from extend([], frozenset(), 0)

    def place(remaining, step_index):
        if step_index == steps:
            return [] if not remaining else None
        left_steps = steps - step_index
        if max(degrees(remaining)) > left_steps:
            return None
        for matching in matchings(remaining, sizes[step_index], left_steps):
            rest = [pair for pair in remaining if pair not in matching]
            tail = place(rest, step_index + 1)
            if tail is not None:
                return [sorted(matching)] + tail
        return None

    result = place(list(pairs), 0)
    if result is None:
        raise ScheduleError(f"no schedule of {steps} steps for {lanes} lanes")
    return result


def check(result, pairs, lanes):
    """Every pair exactly once, at most `lanes` pairs per step, no field twice in a step."""
    seen = []
    for number, step in enumerate(result):
        if len(step) > lanes:
            raise ScheduleError(f"step {number} holds {len(step)} pairs for {lanes} lanes")
        fields = [field for pair in step for field in pair]
        if len(fields) != len(set(fields)):
            raise ScheduleError(f"step {number} reads a field twice: {step}")
        for a, b in step:
            if not 0 <= a < b < FIELDS:
                raise ScheduleError(f"step {number} holds a malformed pair ({a}, {b})")
        seen.extend(step)
    if sorted(seen) != sorted(pairs):
        missing = sorted(set(pairs) - set(seen))
        repeated = sorted(pair for pair in set(seen) if seen.count(pair) > 1)
        extra = sorted(set(seen) - set(pairs))
        raise ScheduleError(f"pairs missing {missing}, repeated {repeated}, foreign {extra}")
    if len(result) != step_count(pairs, lanes):
        raise ScheduleError(f"{len(result)} steps where {step_count(pairs, lanes)} are needed")


def bank_reads(step):
    """Read mask and partner field of every bank in a step (partner 0 for an idle bank)."""
    mask = 0
    partner = [0] * FIELDS
    for a, b in step:
        mask |= 1 << a | 1 << b
        partner[a] = b
        partner[b] = a
    return mask, partner


def pair_row(step):
    """A step's lane pairs as one concatenation, lane 0 rightmost."""
    entries = [f"{{1'b1, 4'd{a}, 4'd{b}}}" for a, b in step]
    entries += ["NO_PAIR"] * (MAX_LANES - len(step))
    return "{" + ", ".join(reversed(entries)) + "}"


def bank_row(step):
    mask, partner = bank_reads(step)
    bits = f"{mask:016b}"
    mask_text = "_".join(bits[i:i + 4] for i in range(0, FIELDS, 4))
    nibbles = "".join(f"{partner[bank]:x}" for bank in reversed(range(FIELDS)))
    partner_text = "_".join(nibbles[i:i + 4] for i in range(0, FIELDS, 4))
    return f"{{16'b{mask_text}, 64'h{partner_text}}}"


def lookup(kind, steps_by_lanes, variable, row):
    """Case statements over lane count and step, one step per line."""
    lines = ["    case (lanes)"]
    for lanes in range(MIN_LANES, MAX_LANES + 1):
        steps = steps_by_lanes[lanes]
        lines.append(f"      {lanes}: begin")
        lines.append("        case (step)")
        for number, step in enumerate(steps):
            lines.append(f"          5'd{number}: {variable} = {row(step)};")
        lines.append(f"          default: {variable} = '0;")
        lines.append("        endcase")
        lines.append("      end")
    lines.append(f"      default: {variable} = '0;")
    lines.append("    endcase")
    return lines


def render(tables):
    """tables: kind -> lanes -> list of steps."""
    lane_range = range(MIN_LANES, MAX_LANES + 1)
    out = [
        "// Generated by scripts/gen_schedule.py; run `python3 scripts/gen_schedule.py` from the "
        "repository root to rewrite it.",
        "",
        "package ffm_schedule_pkg;",
        "",
        f"  localparam int MIN_LANES = {MIN_LANES};",
        f"  localparam int MAX_LANES = {MAX_LANES};",
        "",
        "  // One lane's pair. Operand a is v(field_a, field_b), read from bank field_b, and operand b",
        "  // is v(field_b, field_a), read from bank field_a.",
        "  typedef struct packed {",
        "    logic       valid;",
        "    logic [3:0] field_a;",
        "    logic [3:0] field_b;",
        "  } lane_pair_t;",
        "",
        "  localparam lane_pair_t NO_PAIR = '0;",
        "",
        "  // Banks read in a step. Nibble j of partner is the field whose vector bank j gives out,",
        "  // which is also the low half of its address.",
        "  typedef struct packed {",
        "    logic [15:0] read;",
        "    logic [63:0] partner;",
        "  } bank_step_t;",
    ]
    for kind in ("candidate", "request"):
        out += [
            "",
            f"  // {kind} steps by lane count",
            f"  function automatic int {kind}_steps(input int lanes);",
            "    case (lanes)",
        ]
        for lanes in lane_range:
            out.append(f"      {lanes}: return {len(tables[kind][lanes])};")
        out += [
            "      default: return 0;",
            "    endcase",
            "  endfunction",
        ]
    for kind in ("candidate", "request"):
        out += [
            "",
            f"  // {kind} pair of one lane in a step; each row lists lanes {MAX_LANES - 1} down to 0",
            f"  function automatic lane_pair_t {kind}_pair(input int lanes, input logic [4:0] step, input int lane);",
            "    logic [MAX_LANES*$bits(lane_pair_t)-1:0] row;",
        ]
        out += lookup(kind, tables[kind], "row", pair_row)
        out += [
            "    return row[$bits(lane_pair_t)*lane +: $bits(lane_pair_t)];",
            "  endfunction",
            "",
            f"  // {kind} bank reads in a step",
            f"  function automatic bank_step_t {kind}_banks(input int lanes, input logic [4:0] step);",
            "    bank_step_t banks;",
        ]
        out += lookup(kind, tables[kind], "banks", bank_row)
        out += [
            "    return banks;",
            "  endfunction",
        ]
    out += ["", "endpackage"]
    return "\n".join(out) + "\n"


def build():
    tables = {"candidate": {}, "request": {}}
    for lanes in range(MIN_LANES, MAX_LANES + 1):
        for kind, pairs in (("candidate", candidate_pairs()), ("request", request_pairs())):
            result = schedule(pairs, lanes)
            check(result, pairs, lanes)
            tables[kind][lanes] = result
    return tables


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--output", type=Path, default=DEFAULT_OUTPUT, help="package to write")
    args = parser.parse_args(argv)
    try:
        tables = build()
    except ScheduleError as error:
        print(f"gen_schedule: FAILED: {error}", file=sys.stderr)
        return 1
    args.output.write_text(render(tables))
    for lanes in range(MIN_LANES, MAX_LANES + 1):
        print(f"{lanes} lanes: {len(tables['candidate'][lanes])} candidate steps, "
              f"{len(tables['request'][lanes])} request steps")
    print(f"wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
