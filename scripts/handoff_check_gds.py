#!/usr/bin/env python3
"""Hand-off check of a level's GDS against its abstract and, for the top, the slice's GDS."""

import argparse
import re
import sys

import klayout.db as db


def signature(layout, cell):
    """The cell's own shape count on each layer and its instances, and the box of every cell below it.
    The cells below are compared by box only: the top's GDS merges the kit's cells once more from the
    slice's GDS, so their shapes appear twice there."""
    shapes = sorted((str(layout.get_info(layer)), cell.shapes(layer).size())
                    for layer in layout.layer_indexes() if not cell.shapes(layer).is_empty())
    found = {cell.name: (tuple(shapes), cell.child_instances(), str(cell.dbbox()))}
    for index in cell.called_cells():
        child = layout.cell(index)
        found[child.name] = str(child.dbbox())
    return found


parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--lef", required=True, help="the level's abstract, for its name and size")
parser.add_argument("--slice", help="the slice's GDS of the same revision, which the top must carry")
arguments = parser.parse_args()

with open(arguments.lef) as file:
    lef = file.read()
match = re.search(r"^MACRO (\S+)\s.*?^\s*SIZE ([\d.]+) BY ([\d.]+) ;", lef, re.M | re.S)
if not match:
    sys.exit(f"FAIL handoff gds: no MACRO with a SIZE in {arguments.lef}")
name, width, height = match[1], float(match[2]), float(match[3])

failures = []
layout = db.Layout()
layout.read(arguments.gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != [name]:
    failures.append(f"top cells {tops}, expected only {name}")
else:
    top = layout.top_cell()
    box = top.dbbox()
    if abs(box.left) > 1e-3 or abs(box.bottom) > 1e-3 or abs(box.right - width) > 1e-3 or abs(box.top - height) > 1e-3:
        failures.append(f"{name} spans {box}, the LEF gives 0 0 {width} {height}")

    # Cells without layout
    empty = sorted(cell.name for cell in layout.each_cell()
                   if cell.child_cells() == 0 and all(cell.shapes(layer).is_empty() for layer in layout.layer_indexes()))
    unexpected = [cell for cell in empty if not cell.startswith("fakeram7_")]
    if unexpected:
        failures.append(f"cells without layout: {', '.join(unexpected[:5])}")

    # The top's slices against the slice's own GDS
    if arguments.slice:
        own = db.Layout()
        own.read(arguments.slice)
        placed = layout.cell("ffm_slice")
        if placed is None:
            failures.append("no ffm_slice cell")
        else:
            theirs, ours = signature(own, own.top_cell()), signature(layout, placed)
            differ = sorted(cell for cell in theirs.keys() | ours.keys() if theirs.get(cell) != ours.get(cell))
            if differ:
                failures.append(f"ffm_slice differs from {arguments.slice} in {len(differ)} cells, for example {differ[0]}")

for failure in failures:
    print(f"FAIL handoff {name} gds: {failure}")
if failures:
    sys.exit(1)
note = ", its slices as in the slice's GDS" if arguments.slice else ""
print(f"PASS handoff {name} gds: one top cell of {width} x {height} um, {layout.cells()} cells, "
      f"SRAMs without layout: {', '.join(empty) or 'none'}{note}")
