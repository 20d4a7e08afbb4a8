#!/usr/bin/env python3
"""Floorplan and scan targets of a placed slice database and the slice's flow settings."""

import argparse
import fnmatch
import os
import re
import sys

# odb comes with OpenROAD's own Python, so the script runs itself again there.
try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-no_init", "-no_splash", "-exit", os.path.abspath(__file__)]
              + sys.argv[1:])

UTILIZATION_PCT = 46.0
UTILIZATION_TOLERANCE = 2.0
ASPECT = 2.0
BANK = "fakeram7_256x32"
BANKS = 16
CHANNEL_UM = 6.0
M4_PITCH_UM = 0.048
PIN_LAYER = "M5"
TOP_LAYER = "M6"
M6_RESERVED_SHARE = 1.0 / 3.0
SCAN_CHAINS = 8
SLVT_SHARE_MAX = 0.35


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def settings(path):
    """Plain 'export NAME = VALUE' lines of an ORFS config."""
    found = {}
    with open(path) as lines:
        for line in lines:
            match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                found[match.group(1)] = match.group(2)
    return found


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def area(block, box):
    return um(block, box.xMax() - box.xMin()) * um(block, box.yMax() - box.yMin())


def master_area(block, master):
    return um(block, master.getWidth()) * um(block, master.getHeight())


def is_filler(master):
    return re.match(r"(FILLER|DECAP)", master.getName()) is not None


def bank_index(name):
    """Indices in the instance path, pair before side: g_pair[p].g_bank[s] sorts as bank 2p + s."""
    return tuple(int(number) for number in re.findall(r"\[(\d+)\\?\]", name))


def check_size(report, block):
    die, core = block.getDieArea(), block.getCoreArea()
    width, height = um(block, die.dx()), um(block, die.dy())
    report.check("die_aspect", abs(width / height - ASPECT) < 0.01,
                 f"die {width:.3f} x {height:.3f} um (2:1)")

    cells = taps = macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macros += master_area(block, master)
        elif master.getType() == "CORE_WELLTAP" or master.getName().startswith("TAPCELL"):
            taps += master_area(block, master)
        elif not is_filler(master):
            cells += master_area(block, master)
    utilization = 100.0 * (cells + taps + macros) / area(block, core)
    report.check("utilization", abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE,
                 f"{utilization:.1f} % (cells {cells:.0f}, taps {taps:.0f}, macros {macros:.0f} um2 "
                 f"over core {area(block, core):.0f} um2; {UTILIZATION_PCT:g} +- {UTILIZATION_TOLERANCE:g})")
    report.check("taps", taps > 0, f"{taps:.1f} um2 of tap cells")


def check_banks(report, block):
    core = block.getCoreArea()
    banks = [inst for inst in block.getInsts() if inst.getMaster().getName() == BANK]
    report.check("bank_count", len(banks) == BANKS, f"{len(banks)} {BANK}")
    if len(banks) != BANKS:
        return
    banks.sort(key=lambda inst: bank_index(inst.getName()))
    problems = []
    for index, inst in enumerate(banks):
        box = inst.getBBox()
        want = "MY" if index % 2 == 0 else "R0"
        if inst.getOrient() != want:
            problems.append(f"bank {index} is {inst.getOrient()}, not {want}")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            problems.append(f"bank {index} is {inst.getPlacementStatus()}, not fixed")
        if not 0 <= um(block, core.yMax() - box.yMax()) < M4_PITCH_UM:
            problems.append(f"bank {index} top at {um(block, box.yMax()):.3f}, not on the core's north edge")
        if index and box.xMin() < banks[index - 1].getBBox().xMax():
            problems.append(f"bank {index} is not east of bank {index - 1}")
    for pair in range(BANKS // 2):
        left, right = banks[2 * pair].getBBox(), banks[2 * pair + 1].getBBox()
        channel = um(block, right.xMin() - left.xMax())
        if abs(channel - CHANNEL_UM) > 0.01:
            problems.append(f"pair {pair} channel is {channel:.3f} um")
    report.check("bank_row", not problems,
                 "; ".join(problems) or "16 banks along the north edge in bank order, MY and R0 around 6 um channels")


def check_keepouts(report, block):
    banks = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().getName() == BANK]
    if not banks:
        report.check("keepouts", False, "no banks")
        return
    row_bottom = min(box.yMin() for box in banks)
    core = block.getCoreArea()
    row_height = block.getRows()[0].getSite().getHeight() if block.getRows() else 270
    partial = hard_row = under = 0
    for blockage in block.getBlockages():
        box = blockage.getBBox()
        soft = blockage.isSoft() or 0 < blockage.getMaxDensity() < 100
        if box.xMin() <= core.xMin() and box.xMax() >= core.xMax() and box.yMin() < row_bottom:
            under += 0 if soft else 1
        elif box.yMin() >= row_bottom - row_height:
            if soft:
                partial += 1
            else:
                hard_row += 1
    ok = partial == BANKS // 2 and hard_row >= BANKS // 2 and under >= 1
    report.check("keepouts", ok, f"{partial} soft keep-outs in pin channels, {hard_row} hard in the bank row, "
                                 f"{under} under the banks")


def check_pins(report, block, tech):
    die = block.getDieArea()
    zone = die.xMin() + 2 * die.dx() / 3
    problems = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        pins = bterm.getBPins()
        if not pins:
            problems.append(f"{bterm.getName()} has no pin")
            continue
        for pin in pins:
            for box in pin.getBoxes():
                if box.yMin() != die.yMin():
                    problems.append(f"{bterm.getName()} is off the south edge")
                elif box.xMin() < zone or box.xMax() > die.xMax():
                    problems.append(f"{bterm.getName()} at x {um(block, box.xMin()):.3f} is outside the east third")
                elif box.getTechLayer().getName() != PIN_LAYER:
                    problems.append(f"{bterm.getName()} is on {box.getTechLayer().getName()}")
    count = sum(1 for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND"))
    report.check("pins", not problems,
                 "; ".join(problems[:5]) or f"{count} signal pins on {PIN_LAYER} in the east third of the south edge")


def check_layers(report, block, tech, config):
    top = config.get("MAX_ROUTING_LAYER")
    report.check("routing_layers", top == TOP_LAYER and config.get("MIN_ROUTING_LAYER") in ("M1", "M2"),
                 f"signal routing {config.get('MIN_ROUTING_LAYER')} to {top}")
    limit = tech.findLayer(TOP_LAYER).getRoutingLevel()
    above = set()
    for net in block.getNets():
        for swire in net.getSWires():
            for shape in swire.getWires():
                layer = shape.getTechLayer() if not shape.isVia() else None
                if layer is not None and layer.getRoutingLevel() > limit:
                    above.add(layer.getName())
    report.check("grid_layers", not above, f"wires above {TOP_LAYER}: {sorted(above)}" if above
                 else f"no wire above {TOP_LAYER}")


def check_m6_bands(report, block, tech):
    m6 = tech.findLayer("M6")
    die = block.getDieArea()
    pitch = m6.getPitch() or 64
    tracks = die.dy() // pitch
    bands = []
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box.getTechLayer() is not None and box.getTechLayer().getName() == "M6" \
                and box.xMin() <= die.xMin() and box.xMax() >= die.xMax():
            bands.append((box.yMin(), box.yMax()))
    bands.sort()
    reserved = sum(high - low for low, high in bands) // pitch
    share = reserved / tracks if tracks else 0.0
    straps = []
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for shape in swire.getWires():
                if not shape.isVia() and shape.getTechLayer().getName() == "M6":
                    straps.append((shape.yMin(), shape.yMax()))
    crossed = [band for band in bands if any(low < band[1] and high > band[0] for low, high in straps)]
    between = [band for band in bands
               if any(high <= band[0] for low, high in straps) and any(low >= band[1] for low, high in straps)]
    widest = max((high - low for low, high in bands), default=0) // pitch
    ok = (len(bands) >= 2 and share >= M6_RESERVED_SHARE - 0.005 and share <= M6_RESERVED_SHARE + 0.05
          and not crossed and len(between) == len(bands) and widest < tracks / 4)
    report.check("m6_bands", ok, f"{len(bands)} bands, {reserved} of {tracks} tracks ({100 * share:.1f} %), "
                                 f"widest {widest} tracks, {len(crossed)} crossed by straps, "
                                 f"{len(between)} between straps")


def check_supply_pins(report, block):
    found = {}
    for net_name in ("VDD", "VSS"):
        bterm = block.findBTerm(net_name)
        layers = set()
        if bterm is not None:
            for pin in bterm.getBPins():
                layers.update(box.getTechLayer().getName() for box in pin.getBoxes() if box.getTechLayer())
        found[net_name] = sorted(layers)
    report.check("supply_pins", all(layers == [TOP_LAYER] for layers in found.values()),
                 ", ".join(f"{name} on {layers or 'nothing'}" for name, layers in found.items()))


def check_vt(report, block):
    counts = {"L": 0, "R": 0, "SL": 0}
    for inst in block.getInsts():
        master = inst.getMaster()
        match = re.search(r"_ASAP7_75t_(SL|L|R)$", master.getName())
        if master.isBlock() or not match or master.getName().startswith("TAPCELL") or is_filler(master):
            continue
        counts[match.group(1)] += 1
    total = sum(counts.values())
    share = counts["SL"] / total if total else 0.0
    report.check("slvt_share", share <= SLVT_SHARE_MAX,
                 f"{100 * share:.1f} % SLVT of {total} cells (LVT {counts['L']}, RVT {counts['R']}, "
                 f"SLVT {counts['SL']}; at most {100 * SLVT_SHARE_MAX:g} %)")


def pass_through(iterm):
    """The output of a buffer or inverter, whose input is this pin."""
    inst = iterm.getInst()
    name = inst.getMaster().getName()
    if re.match(r"(BUF|INV|HB)", name) and iterm.getMTerm().getName() == "A":
        return inst.findITerm("Y")
    return None


def follow(net, seen=None):
    """Scan inputs and ports reached from a net through buffers and inverters."""
    reached = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        if iterm.getMTerm().getName() == "SI":
            reached.append(("flop", iterm.getInst()))
        else:
            output = pass_through(iterm)
            if output is not None and output.getNet() is not None:
                reached.extend(follow(output.getNet()))
    for bterm in net.getBTerms():
        reached.append(("port", bterm.getName()))
    return reached


def check_scan(report, block, config):
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    plain = [inst.getName() for inst in block.getInsts()
             if re.match(r"(DFF|SDFL|DHL|DLL)", inst.getMaster().getName())]
    report.check("scan_flops", not plain and flops, f"{len(flops)} SDFH flops, {len(plain)} without scan")

    enable = block.findBTerm(config.get("SCAN_ENABLE_PORT", "scan_en"))
    enabled = set()
    if enable is not None and enable.getNet() is not None:
        stack = [enable.getNet()]
        while stack:
            net = stack.pop()
            for iterm in net.getITerms():
                if not iterm.isInputSignal():
                    continue
                if iterm.getMTerm().getName() == "SE":
                    enabled.add(iterm.getInst().getName())
                output = pass_through(iterm)
                if output is not None and output.getNet() is not None:
                    stack.append(output.getNet())
    missing = [inst.getName() for inst in flops if inst.getName() not in enabled]
    report.check("scan_enable", not missing, f"{len(missing)} flops without SE on the scan enable"
                 + (f" (e.g. {missing[0]})" if missing else ""))

    exclude = config.get("SCAN_END_EXCLUDE", "*stage1_q*")
    prefix_in, prefix_out = config.get("SCAN_IN_PORT", "scan_in"), config.get("SCAN_OUT_PORT", "scan_out")
    on_chain, lengths, problems = {}, [], []
    for chain in range(SCAN_CHAINS):
        port = block.findBTerm(f"{prefix_in}[{chain}]")
        net = port.getNet() if port is not None else None
        length, last = 0, None
        while net is not None:
            reached = follow(net)
            flops_next = [inst for kind, inst in reached if kind == "flop"]
            ports = [name for kind, name in reached if kind == "port"]
            if f"{prefix_out}[{chain}]" in ports:
                if flops_next:
                    problems.append(f"chain {chain} goes on past {prefix_out}[{chain}]")
                break
            if len(flops_next) != 1:
                problems.append(f"chain {chain} breaks after {length} flops ({len(flops_next)} next)")
                net = None
                break
            flop = flops_next[0]
            if flop.getName() in on_chain:
                problems.append(f"{flop.getName()} is on chains {on_chain[flop.getName()]} and {chain}")
                net = None
                break
            on_chain[flop.getName()] = chain
            length += 1
            last = flop
            net = flop.findITerm("QN").getNet()
        else:
            problems.append(f"chain {chain} does not reach {prefix_out}[{chain}]")
        if last is not None and fnmatch.fnmatchcase(last.getName(), exclude):
            problems.append(f"chain {chain} ends on {last.getName()}")
        lengths.append(length)
    off = len(flops) - len(on_chain)
    if off:
        problems.append(f"{off} flops on no chain")
    if lengths and max(lengths) - min(lengths) > 1:
        problems.append(f"chains unbalanced ({min(lengths)} to {max(lengths)})")
    report.check("scan_chains", not problems,
                 "; ".join(problems[:5]) or f"{SCAN_CHAINS} chains of {min(lengths)} to {max(lengths)} flops, "
                                            f"every flop on one")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("database")
    parser.add_argument("--config", default="flow/ffm_slice/config.mk")
    arguments = parser.parse_args()

    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.database)
    block = database.getChip().getBlock()
    tech = database.getTech()
    config = settings(arguments.config)

    report = Report()
    check_size(report, block)
    check_banks(report, block)
    check_keepouts(report, block)
    check_pins(report, block, tech)
    check_layers(report, block, tech, config)
    check_m6_bands(report, block, tech)
    check_supply_pins(report, block)
    check_vt(report, block)
    check_scan(report, block, config)
    print(f"{report.passed} passed, {report.failed} failed")
    # openroad's Python ignores sys.exit, so leave at once with the verdict.
    sys.stdout.flush()
    os._exit(1 if report.failed else 0)


main()
