#!/usr/bin/env python3
"""Layout picture of a placed or routed database, for the README and the run records.

Usage: layout_picture.py DATABASE.odb PICTURE.png [WIDTH]
"""
import json
import os
import re
import subprocess
import sys
import tempfile

# Units by the first level of the instance name, in legend order
UNITS = {
    "ffm_top": [
        ("ingress, framer (u_ingress, u_framer)", r"u_ingress|u_framer", "#d62728"),
        ("landing buffer (u_landing)", r"u_landing", "#ff7f0e"),
        ("dispatcher (u_dispatcher)", r"u_dispatcher", "#1f77b4"),
        ("order FIFO, merger (u_order, u_merger)", r"u_order|u_merger", "#2ca02c"),
        ("result skid (u_skid)", r"u_skid", "#9467bd"),
        ("AHB registers, status, crossings, resets", r"u_regs|u_status\w*|u_control_\w+|u_core_reset", "#8c564b"),
    ],
    "ffm_slice": [
        ("lane 0 with operand select (g_lane[0])", r"g_lane\[0\]", "#1f77b4"),
        ("lane 1 with operand select (g_lane[1])", r"g_lane\[1\]", "#17becf"),
        ("lane 2 with operand select (g_lane[2])", r"g_lane\[2\]", "#2ca02c"),
        ("lane 3 with operand select (g_lane[3])", r"g_lane\[3\]", "#98df8a"),
        ("bank write select (u_banks)", r"u_banks", "#ff7f0e"),
        ("pair scheduler (u_scheduler)", r"u_scheduler", "#d62728"),
        ("slots, group queue (u_slots, u_groups)", r"u_slots|u_groups", "#e377c2"),
        ("final sum (u_final)", r"u_final", "#9467bd"),
        ("result queue (u_results)", r"u_results", "#8c564b"),
        ("port registers (ffm_slice, u_beat_gate)", r"ffm_slice|u_beat_gate", "#bcbd22"),
    ],
}
SPARE_COLOURS = ["#e377c2", "#bcbd22", "#17becf", "#7f7f7f", "#aec7e8", "#ffbb78", "#c5b0d5", "#c49c94"]
CLOCK_COLOUR = "#e6007e"
BUFFER_COLOUR = "#c8c8c8"
UNATTRIBUTED_COLOUR = "#969696"
MACRO_FILL = "#f4f4f4"
OPENING_FILL = "#d6e6f5"
STRAP_FILL = "#f3e6d3"
PIN_COLOUR = "#000000"

# Nets wider than this are resets, enables and scan controls, which would smear every unit into its neighbours
PROPAGATION_FANOUT = 64

CHAR_WIDTH = 8
LINE_HEIGHT = 12


def first_level(name):
    """Unit of an instance name, or None for a cell without hierarchy in its name."""
    levels = re.split(r"(?<!\\)[./]", name)
    if len(levels) == 1:
        return None
    return levels[0].replace("\\", "")


def extract(odb_path, json_path):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock()
    design = block.getName()

    def box(rect):
        return [rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()]

    def is_clock(net):
        return net is not None and net.getSigType() == "CLOCK"

    # Classify standard cells
    unit_of = {}
    kind = {}
    cells = {}
    macros = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macros.append(inst)
            continue
        signal = [term for term in inst.getITerms() if term.getSigType() in ("SIGNAL", "CLOCK")]
        if not signal:
            continue
        cells[inst.getName()] = inst
        inputs = [term for term in signal if term.isInputSignal()]
        outputs = [term for term in signal if term.isOutputSignal()]
        if len(inputs) == 1 and len(outputs) == 1 and is_clock(inputs[0].getNet()):
            kind[inst.getName()] = "clock"
            continue
        kind[inst.getName()] = "buffer" if inst.getSourceType() == "TIMING" else "logic"
        unit = first_level(inst.getName())
        if unit is None and kind[inst.getName()] == "logic" and not re.match(r"_\d+_", inst.getName()):
            unit = design
        if unit is not None:
            unit_of[inst.getName()] = unit

    # Repair buffers are often named after a net, so their prefix counts only when it is a unit of the netlist
    units = {unit_of[name] for name in unit_of if kind[name] == "logic"}
    unit_of = {name: unit for name, unit in unit_of.items() if unit in units}

    # Cells that synthesis left without a hierarchical name take the unit most of their neighbours have
    neighbours = {name: [] for name in cells if kind[name] != "clock"}
    for net in block.getNets():
        if net.getSigType() != "SIGNAL" or net.getITermCount() > PROPAGATION_FANOUT:
            continue
        names = [term.getInst().getName() for term in net.getITerms()]
        names = [name for name in names if name in neighbours]
        for name in names:
            neighbours[name].extend(other for other in names if other != name)
    open_cells = [name for name in neighbours if name not in unit_of]
    traced = sum(kind[name] == "logic" for name in open_cells)
    while open_cells:
        found = {}
        for name in open_cells:
            votes = {}
            for other in neighbours[name]:
                if other in unit_of:
                    votes[unit_of[other]] = votes.get(unit_of[other], 0) + 1
            if votes:
                found[name] = max(sorted(votes), key=votes.get)
        if not found:
            break
        unit_of.update(found)
        open_cells = [name for name in open_cells if name not in found]

    groups = {}
    for name, inst in cells.items():
        if kind[name] == "clock":
            key = "clock"
        elif kind[name] == "buffer":
            key = "buffer"
        else:
            key = unit_of.get(name, "unattributed")
        groups.setdefault(key, []).append(box(inst.getBBox()))

    # Hard macros with their signal pins, obstructions and pin shapes
    macro_list = []
    for inst in sorted(macros, key=lambda inst: inst.getName()):
        master = inst.getMaster()
        orient = inst.getOrient()
        origin = inst.getBBox()
        shift = {"R0": lambda x, y, w, h: (x, y), "MY": lambda x, y, w, h: (w - x, y),
                 "MX": lambda x, y, w, h: (x, h - y), "R180": lambda x, y, w, h: (w - x, h - y),
                 "R90": lambda x, y, w, h: (h - y, x), "R270": lambda x, y, w, h: (y, w - x),
                 "MXR90": lambda x, y, w, h: (y, x), "MYR90": lambda x, y, w, h: (h - y, w - x)}[orient]

        def placed(shape):
            corners = [shift(x, y, master.getWidth(), master.getHeight())
                       for x, y in ((shape.xMin(), shape.yMin()), (shape.xMax(), shape.yMax()))]
            xs = sorted(x + origin.xMin() for x, _ in corners)
            ys = sorted(y + origin.yMin() for _, y in corners)
            return [xs[0], ys[0], xs[1], ys[1]]

        obstructions = {}
        for shape in master.getObstructions():
            layer = shape.getTechLayer()
            if layer is not None and layer.getType() == "ROUTING":
                obstructions.setdefault(layer.getName(), []).append(placed(shape))
        pins = {}
        signal_pins = []
        for term in master.getMTerms():
            for pin in term.getMPins():
                for shape in pin.getGeometry():
                    layer = shape.getTechLayer()
                    if layer is None:
                        continue
                    pins.setdefault(layer.getName(), []).append(placed(shape))
                    if term.getSigType() in ("SIGNAL", "CLOCK"):
                        signal_pins.append(placed(shape))
        macro_list.append({"name": inst.getName(), "master": master.getName(), "orient": orient,
                           "box": box(inst.getBBox()), "obstructions": obstructions, "pins": pins,
                           "signal_pins": signal_pins})

    # Supply straps on the highest routing layer that carries them
    straps = {}
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for special in net.getSWires():
            for wire in special.getWires():
                if not wire.isVia():
                    straps.setdefault(wire.getTechLayer().getRoutingLevel(), []).append(
                        (wire.getTechLayer().getName(), box(wire)))
    strap_layer, strap_boxes = None, []
    if straps:
        level = max(straps)
        strap_layer = straps[level][0][0]
        strap_boxes = [shape for _, shape in straps[level]]

    ports = []
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in term.getBPins():
            for shape in pin.getBoxes():
                ports.append({"name": term.getName(), "io": term.getIoType(), "box": box(shape)})

    with open(json_path, "w") as out:
        json.dump({"design": design, "dbu": block.getDbUnitsPerMicron(), "die": box(block.getDieArea()),
                   "cells": groups, "macros": macro_list, "strap_layer": strap_layer, "straps": strap_boxes,
                   "ports": ports, "traced": traced}, out)


def hex_colour(text):
    return int(text.lstrip("#"), 16)


def macro_labels(macros, fits):
    """Label lines of each macro and a legend line for each master.

    The label is the part of the name that differs between macros of one master. Where that does not fit,
    the macro shows only the indices in it, and the legend gives the pattern they fill in.
    """
    labels = {}
    notes = []
    by_master = {}
    for macro in macros:
        by_master.setdefault(macro["master"], []).append(macro)
    for master, group in by_master.items():
        paths = [re.split(r"((?<!\\)[./])", macro["name"].replace("\\[", "[").replace("\\]", "]"))
                 for macro in group]
        head = 0
        while len(group) > 1 and all(len(path) > head + 2 and path[head] == paths[0][head] for path in paths):
            head += 2
        tail = 0
        while len(group) > 1 and all(len(path) > head + tail + 2 and path[-1 - tail] == paths[0][-1 - tail]
                                     for path in paths):
            tail += 2
        full = {macro["name"]: path[head:len(path) - tail:2] + [macro["orient"]] for macro, path in zip(group, paths)}
        note = f"{master} x{len(group)}"
        if all(fits(macro, full[macro["name"]]) for macro in group):
            labels.update(full)
            if head or tail:
                note += ": " + "".join(paths[0][:head]) + "*" + "".join(paths[0][len(paths[0]) - tail:])
        elif all(fits(macro, full[macro["name"]][:-1]) for macro in group):
            labels.update({name: lines[:-1] for name, lines in full.items()})
        else:
            used = []
            middle = re.sub(r"\d+", lambda _: used.append("ijklmn"[min(len(used), 5)]) or used[-1],
                            "".join(paths[0][head:len(paths[0]) - tail]))
            indices = {macro["name"]: ".".join(re.findall(r"\d+", "".join(path[head:len(path) - tail])))
                       for macro, path in zip(group, paths)}
            labels.update({name: [index] for name, index in indices.items()})
            pattern = "".join(paths[0][:head]) + middle + "".join(paths[0][len(paths[0]) - tail:])
            note += f": {pattern}, labelled {'.'.join(used)}"
        notes.append(note)
    return labels, notes


def draw(json_path, png_path, width):
    import pya

    with open(json_path) as source:
        data = json.load(source)
    design = data["design"]
    micron = float(data["dbu"])
    die = pya.DBox(*[value / micron for value in data["die"]])

    layout = pya.Layout()
    layout.dbu = 1 / micron
    top = layout.create_cell(design)
    view = pya.LayoutView()
    view.show_layout(layout, False)
    view.clear_layers()
    styles = []

    # Layers are painted in the order they are made, so the faint ones come first
    def layer(fill, frame=None, line=1):
        index = layout.layer(len(styles) + 1, 0)
        node = pya.LayerPropertiesNode()
        node.source = f"{len(styles) + 1}/0@1"
        node.fill_color = hex_colour(fill) if fill else 0
        node.frame_color = hex_colour(frame or fill or "#000000")
        node.dither_pattern = 0 if fill else 1
        node.width = line
        view.insert_layer(view.end_layers(), node)
        styles.append(node)
        return top.shapes(index)

    def boxes(shapes, values):
        for value in values:
            shapes.insert(pya.Box(*value))

    # Picture scale, with margins for the port labels and a legend below
    margin_px = 24
    scale = die.width() / (width - 2 * margin_px)
    margin = margin_px * scale

    die_layer = layer("#ffffff", "#606060", 1)
    die_layer.insert(die)
    macro_fill = layer(MACRO_FILL, MACRO_FILL)
    opening_layer = layer(OPENING_FILL, OPENING_FILL)
    strap_layer = layer(STRAP_FILL, STRAP_FILL)
    for macro in data["macros"]:
        macro_fill.insert(pya.Box(*macro["box"]))

    # Routing layers that a macro leaves partly open for the level above
    openings = set()
    for macro in data["macros"]:
        outline = pya.Region(pya.Box(*macro["box"]))
        for name, shapes in macro["obstructions"].items():
            blocked = pya.Region()
            for shape in shapes + macro["pins"].get(name, []):
                blocked.insert(pya.Box(*shape))
            free = (outline - blocked).merged()
            if free.is_empty() or free.area() < 0.01 * outline.area():
                continue
            opening_layer.insert(free)
            openings.add((macro["master"], name))
    boxes(strap_layer, data["straps"])

    # Standard cells by unit
    present = {key for key, values in data["cells"].items() if values}
    legend = []
    spare = iter([colour for colour in SPARE_COLOURS
                  if colour not in {entry[2] for entry in UNITS.get(design, [])}])
    claimed = set()
    for label, pattern, colour in UNITS.get(design, []):
        keys = sorted(key for key in present if re.fullmatch(pattern, key) and key not in claimed)
        if not keys:
            continue
        claimed.update(keys)
        shapes = layer(colour)
        for key in keys:
            boxes(shapes, data["cells"][key])
        legend.append((colour, label, sum(len(data["cells"][key]) for key in keys)))
    for key in sorted(present - claimed - {"clock", "buffer", "unattributed"}):
        colour = next(spare, UNATTRIBUTED_COLOUR)
        boxes(layer(colour), data["cells"][key])
        legend.append((colour, key, len(data["cells"][key])))
    for key, colour, label in [("unattributed", UNATTRIBUTED_COLOUR, "gates not traced to a unit"),
                               ("buffer", BUFFER_COLOUR, "hold, repair and port buffers"),
                               ("clock", CLOCK_COLOUR, "clock tree buffers")]:
        if key in present:
            boxes(layer(colour), data["cells"][key])
            legend.append((colour, label, len(data["cells"][key])))

    # Macro outlines, pins and names
    outline_layer = layer(None, "#000000", 2)

    # Pins are far smaller than a pixel, so each is drawn as a short tick across the nearest edge
    def tick(shape, outline, inside=2, outside=3):
        distances = {"west": shape.left - outline.left, "east": outline.right - shape.right,
                     "south": shape.bottom - outline.bottom, "north": outline.top - shape.top}
        side = min(distances, key=distances.get)
        centre = shape.center()
        half = max(shape.width() if side in ("south", "north") else shape.height(), scale) / 2
        inner, outer = inside * scale, outside * scale
        if side == "west":
            return pya.DBox(outline.left - outer, centre.y - half, outline.left + inner, centre.y + half)
        if side == "east":
            return pya.DBox(outline.right - inner, centre.y - half, outline.right + outer, centre.y + half)
        if side == "south":
            return pya.DBox(centre.x - half, outline.bottom - outer, centre.x + half, outline.bottom + inner)
        return pya.DBox(centre.x - half, outline.top - inner, centre.x + half, outline.top + outer)

    pin_layer = layer(PIN_COLOUR, PIN_COLOUR)
    backing_layer = layer("#ffffff", "#ffffff")
    text_layer = layer(None, "#ffffff")

    def label(string, at, halign, backing=True, valign=pya.VAlign.VAlignBottom):
        text = pya.DText(string, pya.DTrans(at - pya.DPoint()))
        text.halign = halign
        text.valign = valign
        text_layer.insert(text)
        if backing:
            width_um = (len(string) * CHAR_WIDTH + 4) * scale
            left = {pya.HAlign.HAlignLeft: at.x - 2 * scale, pya.HAlign.HAlignRight: at.x - width_um + 2 * scale,
                    pya.HAlign.HAlignCenter: at.x - width_um / 2}[halign]
            backing_layer.insert(pya.DBox(left, at.y - scale, left + width_um, at.y + (LINE_HEIGHT + 1) * scale))

    def fits(macro, lines):
        outline = pya.DBox(*[value / micron for value in macro["box"]])
        return (max(len(line) for line in lines) * CHAR_WIDTH + 4) * scale <= outline.width() and \
            (len(lines) * LINE_HEIGHT + 4) * scale <= outline.height()

    labels, notes = macro_labels(data["macros"], fits)
    for macro in data["macros"]:
        outline = pya.DBox(*[value / micron for value in macro["box"]])
        outline_layer.insert(outline)
        for shape in macro["signal_pins"]:
            pin_layer.insert(tick(pya.DBox(*[value / micron for value in shape]), outline))
        text = pya.DText("\n".join(labels[macro["name"]]), pya.DTrans(outline.center() - pya.DPoint()))
        text.halign = pya.HAlign.HAlignCenter
        text.valign = pya.VAlign.VAlignCenter
        text_layer.insert(text)

    # Ports: a mark on the die edge for each pin, and for each side its largest bus with an arrow
    port_layer = layer(PIN_COLOUR, PIN_COLOUR)
    arrow_layer = layer("#404040", "#404040")
    sides = {}
    for port in data["ports"]:
        shape = pya.DBox(*[value / micron for value in port["box"]])
        distances = {"west": shape.left - die.left, "east": die.right - shape.right,
                     "south": shape.bottom - die.bottom, "north": die.top - shape.top}
        side = min(distances, key=distances.get)
        centre = shape.center()
        port_layer.insert(tick(shape, die, 0))
        bus = re.sub(r"\[\d+\]$", "", port["name"])
        sides.setdefault(side, {}).setdefault(bus, []).append((centre, port["io"]))

    outward = {"west": pya.DVector(-1, 0), "east": pya.DVector(1, 0),
               "south": pya.DVector(0, -1), "north": pya.DVector(0, 1)}
    for side, buses in sides.items():
        bus = max(sorted(buses), key=lambda name: len(buses[name]))
        points = buses[bus]
        name = bus if len(points) == 1 else f"{bus}[{len(points) - 1}:0]"
        if len(buses) > 1:
            name += f" +{len(buses) - 1}"
        xs = [point.x for point, _ in points]
        ys = [point.y for point, _ in points]
        centre = pya.DPoint((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)

        # Arrows in the margin, one for each way that at least a quarter of the side's pins go
        every = [io for pins in buses.values() for _, io in pins]
        ways = [way for way in ("INPUT", "OUTPUT") if every.count(way) * 4 >= len(every)]
        for number, way in enumerate(ways):
            direction = outward[side] * (-1 if way == "INPUT" else 1)
            across = pya.DVector(-outward[side].y, outward[side].x)
            offset = across * ((number - (len(ways) - 1) / 2) * 14 * scale)
            if side in ("west", "east"):
                edge = pya.DPoint(die.left if side == "west" else die.right, centre.y)
            else:
                edge = pya.DPoint(centre.x, die.bottom if side == "south" else die.top)
            near = edge + outward[side] * 5 * scale + offset
            far = near + outward[side] * 14 * scale
            tail, tip = (far, near) if way == "INPUT" else (near, far)
            shaft, head, barb = 2 * scale, 6 * scale, 5 * scale
            neck = tip - direction * head
            arrow_layer.insert(pya.DPolygon([tail + across * shaft / 2, neck + across * shaft / 2, neck + across * barb,
                                             tip, neck - across * barb, neck - across * shaft / 2,
                                             tail - across * shaft / 2]))

        # West and east labels sit inside the die just above their pins, on a white backing
        if side == "west":
            label(name, pya.DPoint(die.left + 2 * scale, max(ys) + 4 * scale), pya.HAlign.HAlignLeft)
        elif side == "east":
            label(name, pya.DPoint(die.right - 2 * scale, max(ys) + 4 * scale), pya.HAlign.HAlignRight)
        else:
            y = die.top + margin / 2 if side == "north" else die.bottom - margin / 2
            label(name, pya.DPoint(centre.x + (len(ways) * 7 + 4) * scale, y), pya.HAlign.HAlignLeft, False,
                  pya.VAlign.VAlignCenter)

    # Legend below the die
    entries = [(colour, f"{label}: {count} cells") for colour, label, count in legend]
    entries += [("outline", note) for note in notes]
    for master, name in sorted(openings):
        entries.append((OPENING_FILL, f"{master} {name} bands kept open for the level above"))
    if data["strap_layer"]:
        entries.append((STRAP_FILL, f"{data['strap_layer']} supply straps"))
    entries.append((PIN_COLOUR, "macro and port pins"))

    # Two columns, long entries wrapped onto a second row
    columns = 2
    column_width = (die.width() + 2 * margin) / columns
    swatch = 10 * scale
    indent = swatch + 6 * scale
    room = int((column_width - indent - margin) / scale / CHAR_WIDTH)
    blocks = []
    for colour, label in entries:
        lines = []
        while len(label) > room:
            cut = max(label.rfind(" ", 0, room), label.rfind("/", 0, room) + 1, room // 2)
            lines.append(label[:cut].rstrip())
            label = "  " + label[cut:].lstrip()
        blocks.append((colour, lines + [label]))
    total = sum(len(lines) for _, lines in blocks)
    rows = 0
    placed = []
    column, row = 0, 0
    for colour, lines in blocks:
        if row and row + len(lines) > (total + 1) // columns + 1 and column < columns - 1:
            column, row = column + 1, 0
        placed.append((column, row, colour, lines))
        row += len(lines)
        rows = max(rows, row)

    legend_top = die.bottom - margin
    row_height = (LINE_HEIGHT + 4) * scale
    title = pya.DText(f"{design}  {die.width():.1f} x {die.height():.1f} um",
                      pya.DTrans(pya.DVector(die.left, legend_top - row_height / 2)))
    title.valign = pya.VAlign.VAlignCenter
    text_layer.insert(title)
    for column, row, colour, lines in placed:
        x = die.left + column * column_width
        y = legend_top - (row + 1.5) * row_height
        square = pya.DBox(x, y - swatch / 2, x + swatch, y + swatch / 2)
        if colour == "outline":
            outline_layer.insert(square)
        else:
            layer(colour, "#606060").insert(square)
        for number, line in enumerate(lines):
            text = pya.DText(line, pya.DTrans(pya.DVector(x + indent, y - number * row_height)))
            text.valign = pya.VAlign.VAlignCenter
            text_layer.insert(text)

    if data["traced"]:
        rows += 1
        note = pya.DText(f"{data['traced']} gates have no hierarchy in their names and take the unit that most of "
                         "their neighbours have",
                         pya.DTrans(pya.DVector(die.left, legend_top - (rows + 0.5) * row_height)))
        note.valign = pya.VAlign.VAlignCenter
        text_layer.insert(note)

    bottom = legend_top - (rows + 1.5) * row_height
    frame = pya.DBox(die.left - margin, bottom, die.right + margin, die.top + margin)
    height = int(round(frame.height() / scale))

    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-color", "#000000")
    view.set_config("text-point-mode", "false")
    view.set_config("default-font-size", "0")
    view.max_hier()
    view.save_image_with_options(png_path, width, height, 0, 1, 0, frame, False)


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    odb_path, png = sys.argv[1], os.path.abspath(sys.argv[2])
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 1000
    if not os.path.exists(odb_path):
        sys.exit(f"missing: {odb_path}")
    script = os.path.abspath(__file__)
    if os.path.exists(png):
        os.remove(png)
    with tempfile.TemporaryDirectory() as work:
        shapes = os.path.join(work, "shapes.json")
        subprocess.run(["openroad", "-python", "-no_init", "-exit", script, "--extract",
                        os.path.abspath(odb_path), shapes], check=True, stdout=subprocess.DEVNULL)
        subprocess.run(["klayout", "-b", "-r", script, "-rd", f"shapes={shapes}", "-rd", f"picture={png}",
                        "-rd", f"width={width}"], check=True)
    if not os.path.exists(png) or not os.path.getsize(png):
        sys.exit(f"no picture written: {png}")


if "shapes" in globals() and "picture" in globals():
    draw(shapes, picture, int(width))
elif __name__ == "__main__" and sys.argv[1:2] == ["--extract"]:
    extract(sys.argv[2], sys.argv[3])
elif __name__ == "__main__":
    main()
