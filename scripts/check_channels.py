#!/usr/bin/env python3
"""Width of the plain channels between the slices placed at the top.

Usage: python3 scripts/check_channels.py [--block ffm_slice] [--count 4] [--max-um 12] DATABASE.odb
Two slices face each other across a gap when their extents overlap along the gap. A gap that holds a
macro is the spine, not a plain channel, and is reported without a limit. It runs itself again under
'openroad -python' when odb is not importable.
"""

import argparse
import os
import sys

CHECK = "channel_width"


def finish(code):
    # openroad's Python ignores sys.exit, so leave at once with the verdict.
    sys.stdout.flush()
    os._exit(code)


def overlap(low_a, high_a, low_b, high_b):
    return min(high_a, high_b) - max(low_a, low_b)


def inside(box, region):
    """True when a box reaches into the open region (x0, y0, x1, y1)."""
    return (overlap(box[0], box[2], region[0], region[2]) > 0 and
            overlap(box[1], box[3], region[1], region[3]) > 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("database")
    parser.add_argument("--block", default="ffm_slice")
    parser.add_argument("--count", type=int, default=4)
    parser.add_argument("--max-um", type=float, default=12.0)
    args = parser.parse_args()
    name = os.path.basename(args.database)

    import odb

    if not os.path.isfile(args.database):
        print(f"FAIL {CHECK} {name}: cannot run: no database {args.database}")
        finish(2)
    database = odb.dbDatabase.create()
    odb.read_db(database, args.database)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        print(f"FAIL {CHECK} {name}: cannot run: {args.database} holds no design")
        finish(2)
    block = chip.getBlock()
    name = block.getName()
    dbu = block.getDbUnitsPerMicron()

    slices, macros = {}, {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        box = inst.getBBox()
        extent = (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)
        if master.getName() == args.block:
            if not inst.isPlaced():
                print(f"FAIL {CHECK} {name}: cannot run: {inst.getName()} is not placed")
                finish(2)
            slices[inst.getName()] = extent
        else:
            macros[inst.getName()] = extent
    if len(slices) != args.count:
        print(f"FAIL {CHECK} {name}: cannot run: {len(slices)} instances of {args.block}, not {args.count}")
        finish(2)

    # Facing pairs: across a vertical gap (side by side) or a horizontal one (one above the other)
    problems, channels, spines = [], [], []
    names = sorted(slices)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = slices[first], slices[second]
            if overlap(a[0], a[2], b[0], b[2]) > 0 and overlap(a[1], a[3], b[1], b[3]) > 0:
                problems.append(f"{first} and {second} overlap")
                continue
            for axis in (0, 1):
                other = 1 - axis
                if overlap(a[other], a[other + 2], b[other], b[other + 2]) <= 0:
                    continue
                low, high = (a, b) if a[axis] < b[axis] else (b, a)
                gap = high[axis] - low[axis + 2]
                span = (max(a[other], b[other]), min(a[other + 2], b[other + 2]))
                if axis == 0:
                    region = (low[2], span[0], high[0], span[1])
                else:
                    region = (span[0], low[3], span[1], high[1])
                if any(inside(slices[third], region) for third in names if third not in (first, second)):
                    continue
                held = sorted(macro for macro, box in macros.items() if inside(box, region))
                label = f"{first}|{second} {gap:.2f} um"
                if held:
                    spines.append(f"{label} ({len(held)} macros)")
                else:
                    channels.append((gap, label))
                    if gap > args.max_um:
                        problems.append(f"channel {label} is over {args.max_um:g} um")

    if not channels:
        problems.append("no plain channel between slices")
    text = ", ".join(label for _, label in channels)
    spine_text = f"; not plain: {', '.join(spines)}" if spines else ""
    if problems:
        print(f"FAIL {CHECK} {name}: {'; '.join(problems)} (channels {text}{spine_text})")
        finish(1)
    print(f"PASS {CHECK} {name}: channels {text}, at most {args.max_um:g} um{spine_text}")
    finish(0)


if __name__ == "__main__":
    try:
        import odb  # noqa: F401
    except ImportError:
        try:
            os.execvp("openroad", ["openroad", "-python", "-no_init", "-no_splash", "-threads", "1", "-exit",
                                   os.path.abspath(__file__)] + sys.argv[1:])
        except OSError as error:
            print(f"FAIL {CHECK}: cannot run: openroad: {error}")
            finish(2)
    try:
        main()
    except SystemExit as error:
        finish(error.code if isinstance(error.code, int) else 2)
    except Exception as error:
        # An exception inside openroad's Python would otherwise end with status 0.
        print(f"FAIL {CHECK}: cannot run: {type(error).__name__}: {error}")
        finish(2)
