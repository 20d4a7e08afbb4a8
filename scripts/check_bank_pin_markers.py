#!/usr/bin/env python3
"""Places of the top's DRC markers of one rule against the slices' bank pins.

Usage: python3 scripts/check_bank_pin_markers.py [--rule M4.W.3] [--master fakeram7_256x32]
           TOP.odb SLICE.odb DRC_FOLDER

The signoff command's DRC of the top reads each slice from its GDS, in which the banks
have no layout, and it does not put the banks' LEF pins in their place, as it does in
the slice's own run. The slice's grid lands on those pins with M4 pads, which alone
break the M4 width rule. This check passes only when every marker of the rule in
DRC_FOLDER/*.lyrdb lies on an M4 pin of a bank of some slice, in the top's coordinates.
It runs itself again under 'openroad -python' when odb is not importable.
"""
import argparse
import glob
import os
import re
import sys

CHECK = "bank_pin_markers"
TOLERANCE_UM = 0.002


def finish(code):
    # openroad's Python ignores sys.exit, so leave at once with the verdict.
    sys.stdout.flush()
    os._exit(code)


def cannot_run(reason):
    print(f"FAIL {CHECK} ffm_top: cannot run: {reason}")
    finish(2)


def read_block(path):
    import odb
    if not os.path.isfile(path):
        cannot_run(f"no database {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        cannot_run(f"{path} holds no design")
    return chip.getBlock()


def transformed(transform, x0, y0, x1, y1):
    """A box through an instance transform, by its corners (the Rect overload is not bound)."""
    import odb
    corners = [odb.Point(x0, y0), odb.Point(x1, y1)]
    for corner in corners:
        transform.apply(corner)
    xs = [corner.x() for corner in corners]
    ys = [corner.y() for corner in corners]
    return min(xs), min(ys), max(xs), max(ys)


def bank_pins(slice_block, master_name, layer_name):
    """M4 pin boxes of every bank, in the slice's coordinates (dbu)."""
    boxes = []
    for inst in slice_block.getInsts():
        if inst.getMaster().getName() != master_name:
            continue
        transform = inst.getTransform()
        for mterm in inst.getMaster().getMTerms():
            for mpin in mterm.getMPins():
                for box in mpin.getGeometry():
                    if box.getTechLayer() is None or box.getTechLayer().getName() != layer_name:
                        continue
                    boxes.append(transformed(transform, box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return boxes


def markers(folder, rule):
    """Points of each marker of the rule, in um."""
    files = glob.glob(os.path.join(folder, "*.lyrdb"))
    if not files:
        cannot_run(f"no marker database in {folder}")
    found = []
    for path in files:
        text = open(path).read()
        for item in re.findall(r"<item>(.*?)</item>", text, re.S):
            category = re.search(r"<category>'?([^<']*)'?</category>", item)
            if category is None or category.group(1) != rule:
                continue
            values = re.findall(r"<value>(.*?)</value>", item, re.S)
            points = []
            for value in values:
                points += [(float(x), float(y)) for x, y in re.findall(r"(-?[\d.]+),(-?[\d.]+)", value)]
            if not points:
                cannot_run(f"a marker of {rule} in {path} has no coordinates: {values}")
            found.append(points)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("top")
    parser.add_argument("slice")
    parser.add_argument("drc_folder")
    parser.add_argument("--rule", default="M4.W.3")
    parser.add_argument("--master", default="fakeram7_256x32")
    parser.add_argument("--layer", default="M4")
    args = parser.parse_args()

    top = read_block(args.top)
    slice_block = read_block(args.slice)
    dbu = top.getDbUnitsPerMicron()
    if slice_block.getDbUnitsPerMicron() != dbu:
        cannot_run("the two databases have different units")

    local = bank_pins(slice_block, args.master, args.layer)
    if not local:
        cannot_run(f"no {args.layer} pin of {args.master} in {args.slice}")

    # Bank pins of every slice instance, in the top's coordinates
    pins = []
    slices = 0
    for inst in top.getInsts():
        if inst.getMaster().getName() != slice_block.getName():
            continue
        slices += 1
        transform = inst.getTransform()
        for box in local:
            x0, y0, x1, y1 = transformed(transform, *box)
            pins.append((x0 / dbu - TOLERANCE_UM, y0 / dbu - TOLERANCE_UM,
                         x1 / dbu + TOLERANCE_UM, y1 / dbu + TOLERANCE_UM))
    if slices == 0:
        cannot_run(f"no instance of {slice_block.getName()} in {args.top}")

    found = markers(args.drc_folder, args.rule)
    if not found:
        cannot_run(f"no marker of {args.rule} in {args.drc_folder}: nothing to place")

    def on_pin(point):
        x, y = point
        return any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in pins)

    elsewhere = [points for points in found if not all(on_pin(point) for point in points)]
    summary = (f"{len(found)} markers of {args.rule}; {len(pins)} {args.layer} pins of {args.master} "
               f"in {slices} slices")
    if elsewhere:
        first = ", ".join(f"({x:.3f}, {y:.3f})" for x, y in elsewhere[0])
        print(f"FAIL {CHECK} ffm_top: {len(elsewhere)} of {summary} lie off every bank pin; first at {first}")
        finish(1)
    print(f"PASS {CHECK} ffm_top: all {summary} lie on bank pins")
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
