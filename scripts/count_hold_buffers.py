#!/usr/bin/env python3
"""Hold buffers of a CTS or routed database, counted by the class of path they delay.

Usage: python3 scripts/count_hold_buffers.py [--liberty-dir DIR] DATABASE.odb
A buffer that delays paths of several classes counts once, in the first of them in the table order.
Paths that end at output ports count as register to register.
It runs itself again under 'openroad -python' when openroad is not importable.
"""

import argparse
import os
import sys

CLASSES = ("port inputs", "scan inputs", "macro pins", "register to register")

# Endpoint kinds, as bits
TO_SCAN, TO_MACRO, TO_REGISTER, TO_PORT = 1, 2, 4, 8


def finish(code):
    # openroad's Python ignores sys.exit, so leave at once with the status.
    sys.stdout.flush()
    os._exit(code)


def cannot_read(reason):
    print(f"count_hold_buffers: cannot read: {reason}")
    finish(2)


def signal_iterms(inst, direction):
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND") or iterm.getIoType() != direction:
            continue
        net = iterm.getNet()
        if net is not None and net.getSigType() not in ("POWER", "GROUND", "CLOCK"):
            yield iterm, net


def reach(start, step, reached):
    """Set reached[net id] to what step() finds at the net and at every net it leads to."""
    pending = {}
    stack = [(start, False)]
    while stack:
        net, ready = stack.pop()
        key = net.getId()
        if ready:
            found, following = pending.pop(key)
            for other in following:
                found |= reached[other.getId()]
            reached[key] = found
        elif key not in reached:
            # A loop back into this net adds nothing.
            reached[key] = 0
            pending[key] = step(net)
            stack.append((net, True))
            stack += [(other, False) for other in pending[key][1] if other.getId() not in reached]


def main():
    import openroad

    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("database")
    parser.add_argument("--liberty-dir",
                        default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                             "platforms/asap7/lib/NLDM"))
    args = parser.parse_args()
    if not os.path.isfile(args.database):
        cannot_read(f"no database {args.database}")

    # Standard cell libraries at SS; the macros are told apart by their LEF class
    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.evalTclString("suppress_message STA 1212")
    for threshold in ("LVT", "RVT", "SLVT"):
        for name in (f"asap7sc7p5t_AO_{threshold}_SS_nldm_211120.lib.gz",
                     f"asap7sc7p5t_INVBUF_{threshold}_SS_nldm_220122.lib.gz",
                     f"asap7sc7p5t_OA_{threshold}_SS_nldm_211120.lib.gz",
                     f"asap7sc7p5t_SEQ_{threshold}_SS_nldm_220123.lib",
                     f"asap7sc7p5t_SIMPLE_{threshold}_SS_nldm_211120.lib.gz"):
            path = os.path.join(args.liberty_dir, name)
            if not os.path.isfile(path):
                cannot_read(f"no library {path}")
            tech.readLiberty(path)
    design.readDb(args.database)
    block = design.getBlock()
    if block is None:
        cannot_read(f"{args.database} holds no design")

    # Kind of every master that carries signals
    kinds = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if name in kinds:
            continue
        if master.isBlock():
            kinds[name] = "macro"
        elif not any(mterm.getSigType() not in ("POWER", "GROUND") for mterm in master.getMTerms()):
            kinds[name] = "physical"
        elif design.evalTclString(f"llength [get_lib_cells -quiet */{name}]") == "0":
            cannot_read(f"no Liberty cell for {name}")
        elif design.isSequential(master):
            kinds[name] = "sequential"
        else:
            kinds[name] = "combinational"

    # Hold buffers: named by the resizer's hold repair, which marks its cells as timing repair.
    # In a hierarchical netlist the name carries the module's path.
    hold_buffers, odd = [], []
    for inst in block.getInsts():
        if not inst.getName().rsplit("/", 1)[-1].startswith("hold"):
            continue
        if inst.getSourceType() == "TIMING" and design.isBuffer(inst.getMaster()):
            hold_buffers.append(inst)
        else:
            odd.append(f"{inst.getName()} ({inst.getMaster().getName()}, {inst.getSourceType()})")

    # Endpoints below a net, and whether an input port lies above it, through every combinational cell
    def below(net):
        found = TO_PORT if any(bterm.getIoType() == "OUTPUT" for bterm in net.getBTerms()) else 0
        following = []
        for iterm in net.getITerms():
            if iterm.getIoType() != "INPUT":
                continue
            inst = iterm.getInst()
            kind = kinds[inst.getMaster().getName()]
            if kind == "macro":
                found |= TO_MACRO
            elif kind == "sequential":
                found |= TO_SCAN if iterm.getMTerm().getName() == "SI" else TO_REGISTER
            elif kind == "combinational":
                following += [output for _, output in signal_iterms(inst, "OUTPUT")]
        return found, following

    def above(net):
        found = any(bterm.getIoType() == "INPUT" for bterm in net.getBTerms())
        following = []
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if iterm.getIoType() == "OUTPUT" and kinds[inst.getMaster().getName()] == "combinational":
                following += [source for _, source in signal_iterms(inst, "INPUT")]
        return found, following

    endpoints, from_port = {}, {}
    for inst in hold_buffers:
        for direction, step, reached in (("OUTPUT", below, endpoints), ("INPUT", above, from_port)):
            for _, net in signal_iterms(inst, direction):
                reach(net, step, reached)

    # Each buffer in the first class that one of its paths has, and in every class it touches
    first = dict.fromkeys(CLASSES, 0)
    touched = dict.fromkeys(CLASSES, 0)
    dangling = 0
    for inst in hold_buffers:
        inputs = list(signal_iterms(inst, "INPUT"))
        outputs = list(signal_iterms(inst, "OUTPUT"))
        if len(inputs) != 1 or len(outputs) != 1:
            dangling += 1
            continue
        port = from_port[inputs[0][1].getId()]
        sinks = endpoints[outputs[0][1].getId()]
        if not sinks:
            dangling += 1
            continue
        classes = [port, sinks & TO_SCAN, sinks & TO_MACRO, sinks & (TO_REGISTER | TO_PORT)]
        for name, present in zip(CLASSES, classes):
            touched[name] += bool(present)
        first[next(name for name, present in zip(CLASSES, classes) if present)] += 1

    total = len(hold_buffers)
    print(f"{block.getName()} in {args.database}: {total} hold buffers (named hold*, source type TIMING)")
    if odd:
        print(f"{len(odd)} other cells named hold* left out, first {odd[0]}")
    print(f"{'class':<22} {'buffers':>8} {'share':>7} {'on any path':>12}")
    for name in CLASSES:
        share = 100.0 * first[name] / total if total else 0.0
        print(f"{name:<22} {first[name]:>8} {share:>6.1f}% {touched[name]:>12}")
    if dangling:
        print(f"{'reaching no endpoint':<22} {dangling:>8}")
    print(f"{'total':<22} {total:>8}")
    finish(0)


if __name__ == "__main__":
    try:
        import openroad  # noqa: F401
    except ImportError:
        try:
            os.execvp("openroad", ["openroad", "-python", "-no_init", "-no_splash", "-threads", "1", "-exit",
                                   os.path.abspath(__file__)] + sys.argv[1:])
        except OSError as error:
            print(f"count_hold_buffers: cannot read: openroad: {error}")
            finish(2)
    try:
        main()
    except SystemExit as error:
        finish(error.code if isinstance(error.code, int) else 2)
    except Exception as error:
        # An exception inside openroad's Python would otherwise end with status 0.
        print(f"count_hold_buffers: cannot read: {type(error).__name__}: {error}")
        finish(2)
