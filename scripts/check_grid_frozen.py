#!/usr/bin/env python3
"""Power grid of an ECO database against its base: every supply wire, via and pin shape must be unchanged.

Usage: python3 scripts/check_grid_frozen.py BASE.odb ECO.odb
It runs itself again under 'openroad -python' when odb is not importable.
"""

import argparse
import os
import sys

CHECK = "grid_frozen"


def finish(code):
    # openroad's Python ignores sys.exit, so leave at once with the verdict.
    sys.stdout.flush()
    os._exit(code)


def cannot_run(message):
    print(f"FAIL {CHECK}: cannot run: {message}")
    finish(2)


def load(path):
    import odb

    if not os.path.isfile(path):
        cannot_run(f"no database {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        cannot_run(f"{path} holds no design")
    return chip.getBlock()


def via_name(box):
    via = box.getTechVia() or box.getBlockVia()
    return via.getName() if via is not None else "?"


# One line per shape, in microns, so that two databases compare as sorted lists
def supply_shapes(block):
    scale = block.getDbUnitsPerMicron()
    shapes = {}
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        lines = []
        for wire in net.getSWires():
            for box in wire.getWires():
                rect = f"{box.xMin() / scale:.4f} {box.yMin() / scale:.4f} {box.xMax() / scale:.4f} {box.yMax() / scale:.4f}"
                if box.isVia():
                    lines.append(f"via {via_name(box)} {rect}")
                else:
                    lines.append(f"wire {box.getTechLayer().getName()} {box.getWireShapeType()} {rect}")
        for term in net.getBTerms():
            for pin in term.getBPins():
                for box in pin.getBoxes():
                    layer = box.getTechLayer().getName() if box.getTechLayer() is not None else via_name(box)
                    rect = f"{box.xMin() / scale:.4f} {box.yMin() / scale:.4f} {box.xMax() / scale:.4f} {box.yMax() / scale:.4f}"
                    lines.append(f"pin {term.getName()} {layer} {rect}")
        shapes[net.getName()] = sorted(lines)
    return shapes


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("base")
    parser.add_argument("eco")
    args = parser.parse_args()

    base = supply_shapes(load(args.base))
    eco_block = load(args.eco)
    eco = supply_shapes(eco_block)
    name = eco_block.getName()
    if not base or sum(len(lines) for lines in base.values()) == 0:
        cannot_run(f"{args.base} has no supply wiring")

    differences = []
    for net in sorted(set(base) | set(eco)):
        before = base.get(net)
        after = eco.get(net)
        if before is None or after is None:
            differences.append(f"{net}: only in {'the ECO' if before is None else 'the base'}")
            continue
        removed = sorted(set(before) - set(after))
        added = sorted(set(after) - set(before))
        if len(before) != len(after) or removed or added:
            example = (removed or added or ["a repeated shape"])[0]
            differences.append(f"{net}: {len(before)} shapes in the base, {len(after)} in the ECO, "
                               f"{len(removed)} removed and {len(added)} added (first: {example})")

    counts = ", ".join(f"{net} {len(lines)}" for net, lines in sorted(base.items()))
    if differences:
        print(f"FAIL {CHECK} {name}: the supply grid differs from the base's: " + "; ".join(differences))
        finish(1)
    print(f"PASS {CHECK} {name}: every supply shape as in the base ({counts} wires, vias and pin shapes)")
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
