#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of one level, from a database or a netlist.

Usage: python3 scripts/check_slvt.py [--level NAME] [--max-pct 35] FILE.odb|FILE.v
Taps, fill and decap are left out, and so are macros and hardened blocks, which are levels of their own.
"""

import argparse
import os
import re
import sys

CHECK = "slvt_share"
STANDARD_CELL = re.compile(r"_ASAP7_75t_(SL|L|R)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def finish(code):
    # openroad's Python ignores sys.exit, so leave at once with the verdict.
    sys.stdout.flush()
    os._exit(code)


def masters_from_database(path):
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise RuntimeError(f"{path} holds no design")
    counts = {}
    for inst in chip.getBlock().getInsts():
        master = inst.getMaster()
        name = "<block>" + master.getName() if master.isBlock() else master.getName()
        counts[name] = counts.get(name, 0) + 1
    return counts


def masters_from_netlist(path):
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    sys.dont_write_bytecode = True
    from scan_shift_sim import CannotRun, read_netlists

    try:
        modules = read_netlists([path])
    except CannotRun as error:
        raise RuntimeError(str(error))
    children = {child for module in modules.values() for child, _, _ in module.instances}
    tops = [name for name in modules if name not in children]
    if len(tops) != 1:
        raise RuntimeError(f"{path} has {len(tops)} top modules")

    counts = {}

    def count(module, times):
        for master, _, _ in module.instances:
            if master in modules:
                count(modules[master], times)
            else:
                name = master if STANDARD_CELL.search(master) else "<block>" + master
                counts[name] = counts.get(name, 0) + times

    count(modules[tops[0]], 1)
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("file")
    parser.add_argument("--level", help="name in the verdict (default: the file's name)")
    parser.add_argument("--max-pct", type=float, default=35.0)
    args = parser.parse_args()
    level = args.level or os.path.basename(args.file)

    try:
        if not os.path.isfile(args.file):
            raise RuntimeError(f"no file {args.file}")
        if args.file.endswith(".odb"):
            counts = masters_from_database(args.file)
        else:
            counts = masters_from_netlist(args.file)
    except (RuntimeError, OSError) as error:
        print(f"FAIL {CHECK} {level}: cannot run: {error}")
        finish(2)

    thresholds = {"L": 0, "R": 0, "SL": 0}
    blocks, unknown = {}, []
    for master, number in counts.items():
        if master.startswith("<block>"):
            blocks[master[7:]] = number
            continue
        match = STANDARD_CELL.search(master)
        if not match:
            unknown.append(master)
        elif not PHYSICAL.match(master):
            thresholds[match.group(1)] += number
    if unknown:
        print(f"FAIL {CHECK} {level}: cannot run: cells of no known library: {', '.join(sorted(unknown)[:5])}")
        finish(2)
    total = sum(thresholds.values())
    if total == 0:
        print(f"FAIL {CHECK} {level}: cannot run: no standard cells in {args.file}")
        finish(2)

    share = 100.0 * thresholds["SL"] / total
    left_out = ", ".join(f"{number} {name}" for name, number in sorted(blocks.items())) or "none"
    detail = (f"{share:.1f} % SLVT ({thresholds['SL']} of {total} standard cells; LVT {thresholds['L']}, "
              f"RVT {thresholds['R']}; blocks left out: {left_out}), at most {args.max_pct:g} %")
    passed = share <= args.max_pct
    print(f"{'PASS' if passed else 'FAIL'} {CHECK} {level}: {detail}")
    finish(0 if passed else 1)


if __name__ == "__main__":
    if len(sys.argv) > 1 and sys.argv[-1].endswith(".odb"):
        try:
            import odb  # noqa: F401
        except ImportError:
            try:
                os.execvp("openroad", ["openroad", "-python", "-no_init", "-no_splash", "-threads", "1", "-exit",
                                       os.path.abspath(__file__)] + sys.argv[1:])
            except OSError as error:
                print(f"FAIL {CHECK} {os.path.basename(sys.argv[-1])}: cannot run: openroad: {error}")
                finish(2)
    try:
        main()
    except SystemExit as error:
        finish(error.code if isinstance(error.code, int) else 2)
    except Exception as error:
        # An exception inside openroad's Python would otherwise end with status 0.
        print(f"FAIL {CHECK}: cannot run: {type(error).__name__}: {error}")
        finish(2)
