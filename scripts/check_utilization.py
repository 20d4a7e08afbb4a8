#!/usr/bin/env python3
"""Utilization of the placed slice: standard cells with taps, plus macros, over the core area.

Usage: python3 scripts/check_utilization.py [--target-pct 46] [--tolerance-pct 1] DATABASE.odb
Fill and decap cells are left out. It runs itself again under 'openroad -python' when odb is not importable.
"""

import argparse
import os
import re
import sys

CHECK = "utilization"
FILL = re.compile(r"^(FILLER|DECAP)")


def finish(code):
    # openroad's Python ignores sys.exit, so leave at once with the verdict.
    sys.stdout.flush()
    os._exit(code)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("database")
    parser.add_argument("--target-pct", type=float, default=46.0)
    parser.add_argument("--tolerance-pct", type=float, default=1.0)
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
    scale = block.getDbUnitsPerMicron() ** 2

    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / scale
    if core_area <= 0:
        print(f"FAIL {CHECK} {name}: cannot run: the database has no core area")
        finish(2)

    cells = taps = macros = 0.0
    unplaced = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if FILL.match(master.getName()):
            continue
        if not inst.isPlaced():
            unplaced.append(inst.getName())
        area = master.getWidth() * master.getHeight() / scale
        if master.isBlock():
            macros += area
        elif master.getType() == "CORE_WELLTAP" or master.getName().startswith("TAPCELL"):
            taps += area
        else:
            cells += area
    if unplaced:
        print(f"FAIL {CHECK} {name}: cannot run: {len(unplaced)} cells are not placed (first {unplaced[0]})")
        finish(2)

    utilization = 100.0 * (cells + taps + macros) / core_area
    low, high = args.target_pct - args.tolerance_pct, args.target_pct + args.tolerance_pct
    passed = low <= utilization <= high
    print(f"{'PASS' if passed else 'FAIL'} {CHECK} {name}: {utilization:.2f} % "
          f"(cells {cells:.0f} + taps {taps:.0f} + macros {macros:.0f} um2 over core {core_area:.0f} um2), "
          f"within {low:g} to {high:g} %")
    finish(0 if passed else 1)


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
