#!/usr/bin/env python3
"""Write one bad input for each of the project's own checks, from the current placed databases and top SPEF.

Usage: python3 tests/faults/make_faults.py [--slice ODB] [--top ODB] [--top-spef SPEF] [--out build/checks/faults]
It runs itself again under 'openroad -python' when odb is not importable.
"""

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))


def finish(code):
    sys.stdout.flush()
    os._exit(code)


def write_netlist(database, path):
    script = path + ".tcl"
    with open(script, "w") as handle:
        handle.write(f"read_db {{{database}}}\nwrite_verilog {{{path}}}\n")
    subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", script],
                   check=True, stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    with open(path) as handle:
        return handle.read()


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)
    print(f"wrote {os.path.relpath(path, ROOT)}")


def main():
    import odb

    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--slice", default=os.path.join(ROOT, "build/ffm_slice/results/3_place.odb"))
    parser.add_argument("--top", default=os.path.join(ROOT, "build/ffm_top/results/3_place.odb"))
    parser.add_argument("--top-spef", default=os.path.join(ROOT, "build/signoff/ffm_top/parasitics/SS.spef"))
    parser.add_argument("--out", default=os.path.join(ROOT, "build/checks/faults"))
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    netlist = write_netlist(os.path.abspath(args.slice), os.path.join(args.out, "slice.v"))

    # Scan: the first clock gate's test enable tied low, so its registers stop in shift
    gate = re.search(r"^ ICG\w+ [^;]*?\.SE\(([^)]*)\)", netlist, re.M)
    if not gate:
        raise RuntimeError("no clock gate with an SE pin in the slice netlist")
    start, end = gate.span(1)
    write(os.path.join(args.out, "scan_gate_closed.v"), netlist[:start] + "1'b0" + netlist[end:])

    # SLVT: every RVT cell turned into its SLVT twin
    write(os.path.join(args.out, "slvt_all.v"),
          re.sub(r"^( [A-Za-z0-9]+_ASAP7_75t_)R ", r"\1SL ", netlist, flags=re.M))

    # Flat timing: a slice cell that no library holds, and a clock of 300 ps
    write(os.path.join(args.out, "timing_unknown_cell.v"),
          re.sub(r"^ SDFHx1_ASAP7_75t_L ", " SDFHx1_ASAP7_75t_UNKNOWN ", netlist, count=1, flags=re.M))
    with open(os.path.join(ROOT, "constraints/ffm_top/func.sdc")) as handle:
        constraints = handle.read()
    fast_clock = re.sub(r"(create_clock -name clk -period )943", r"\g<1>300", constraints)
    if fast_clock == constraints:
        raise RuntimeError("no 943 ps clk in constraints/ffm_top/func.sdc")
    write(os.path.join(args.out, "timing_300ps.sdc"), fast_clock)

    # Flat timing in shift: scan_en held high again, so that no path reaches the slices
    with open(os.path.join(ROOT, "constraints/ffm_top/shift.sdc")) as handle:
        constraints = handle.read()
    write(os.path.join(args.out, "shift_scan_enable_held.sdc"),
          constraints + "\nset_case_analysis 1 [get_ports scan_en]\n")

    # Utilization: the cells of one lane removed from the slice
    database = odb.dbDatabase.create()
    odb.read_db(database, args.slice)
    block = database.getChip().getBlock()
    lane = re.compile(r"g_lane\\?\[3\\?\]")
    removed = [inst for inst in block.getInsts() if lane.search(inst.getName())]
    if not removed:
        raise RuntimeError("no g_lane[3] cells in the slice database")
    for inst in removed:
        odb.dbInst_destroy(inst)
    odb.write_db(database, os.path.join(args.out, "slice_lane_removed.odb"))
    print(f"wrote {os.path.relpath(args.out, ROOT)}/slice_lane_removed.odb ({len(removed)} cells removed)")

    # Grid: one VDD strap more on M5 in the slice
    database = odb.dbDatabase.create()
    odb.read_db(database, args.slice)
    block = database.getChip().getBlock()
    supply = block.findNet("VDD")
    wires = list(supply.getSWires()) if supply is not None else []
    if not wires:
        raise RuntimeError("no VDD special wiring in the slice database")
    micron = block.getDbUnitsPerMicron()
    strap = odb.dbSBox_create(wires[0], database.getTech().findLayer("M5"), 10 * micron, 10 * micron,
                              10 * micron + 96, 50 * micron, "STRIPE")
    if strap is None:
        raise RuntimeError("the extra M5 strap could not be made")
    odb.write_db(database, os.path.join(args.out, "slice_strap_added.odb"))
    print(f"wrote {os.path.relpath(args.out, ROOT)}/slice_strap_added.odb")

    # Channels: the east slices moved 4 um further east
    database = odb.dbDatabase.create()
    odb.read_db(database, args.top)
    block = database.getChip().getBlock()
    shift = 4 * block.getDbUnitsPerMicron()
    for name in ("u_slice1", "u_slice3"):
        inst = block.findInst(name)
        if inst is None:
            raise RuntimeError(f"no {name} in the top database")
        x, y = inst.getLocation()
        inst.setPlacementStatus("PLACED")
        inst.setLocation(x + shift, y)
        inst.setPlacementStatus("LOCKED")
    odb.write_db(database, os.path.join(args.out, "top_wide_channel.odb"))
    print(f"wrote {os.path.relpath(args.out, ROOT)}/top_wide_channel.odb")

    # Clock tree: 100 times the resistance of the clk leaf net with the most registers
    with open(args.top_spef) as handle:
        spef = handle.read()
    names = dict(re.findall(r"^\*(\d+) (\S+)$", spef[:spef.index("*D_NET")], re.M))
    leaves = []
    for net in re.finditer(r"^\*D_NET \*(\d+) \S+\n\*CONN\n(.*?)^\*END$", spef, re.M | re.S):
        name = names.get(net.group(1), "")
        registers = len(re.findall(r"^\*I \S+:CLK I \*D (?:SDF|DFF)", net.group(2), re.M))
        if registers and name.startswith("clknet_") and "hclk" not in name:
            leaves.append((-registers, name, net))
    if not leaves:
        raise RuntimeError(f"no clk leaf net with register clock pins in {args.top_spef}")
    registers, name, net = min(leaves)
    text = net.group(0)
    resistances = text.index("*RES\n")
    scaled = re.sub(r"^(\d+ \S+ \S+ )(\S+)", lambda line: f"{line.group(1)}{float(line.group(2)) * 100:g}",
                    text[resistances:], flags=re.M)
    write(os.path.join(args.out, "clock_leaf_resistance.spef"),
          spef[:net.start()] + text[:resistances] + scaled + spef[net.end():])
    print(f"  {name}: {-registers} registers")


if __name__ == "__main__":
    try:
        import odb  # noqa: F401
    except ImportError:
        os.execvp("openroad", ["openroad", "-python", "-no_init", "-no_splash", "-threads", "1", "-exit",
                               os.path.abspath(__file__)] + sys.argv[1:])
    try:
        main()
    except SystemExit as error:
        finish(error.code if isinstance(error.code, int) else 2)
    except Exception as error:
        print(f"make_faults: {type(error).__name__}: {error}")
        finish(2)
    finish(0)
