"""Share of flops clocked through a clock gate, traced in the netlist, against the specification's limit."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from design_loader import cannot_run, open_design  # noqa: E402

LIMIT = 0.90
FLOP = re.compile(r"^(DFF|SDF)")
GATE = re.compile(r"^ICG")
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def input_port(net):
    return next((bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"), None)


def tied_high(net):
    """Whether the net is a constant 1, through buffers and inverters."""
    inverted = False
    while net is not None:
        source = driver(net)
        if source is None:
            return False
        master = source.getInst().getMaster().getName()
        if master.startswith("TIEHI"):
            return not inverted
        if master.startswith("TIELO"):
            return inverted
        if not REPEATER.match(master):
            return False
        inverted ^= "INV" in master
        net = source.getInst().findITerm("A").getNet()
    return False


def clock_source(iterm):
    """(kind, name) of what clocks the pin: a clock gate, a port or another cell, through buffers and inverters."""
    net = iterm.getNet()
    while net is not None:
        port = input_port(net)
        if port is not None:
            return "port", port.getName()
        source = driver(net)
        if source is None:
            return "undriven", net.getName()
        inst = source.getInst()
        master = inst.getMaster().getName()
        if GATE.match(master):
            enable = inst.findITerm("ENA").getNet()
            if enable is not None and tied_high(enable):
                return "tied gate", inst.getName()
            return "gate", inst.getName()
        if not REPEATER.match(master):
            return "cell", f"{inst.getName()} ({master})"
        net = inst.findITerm("A").getNet()
    return "unconnected", iterm.getInst().getName()


def unit(name):
    return name.replace("\\", "").split(".")[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="stage database, or a Verilog netlist")
    parser.add_argument("--top", help="top module of a netlist")
    arguments = parser.parse_args()

    design = open_design(arguments.design, arguments.top)
    block = design.getBlock()
    flops = [inst for inst in block.getInsts() if FLOP.match(inst.getMaster().getName())]
    if not flops:
        cannot_run(f"{arguments.design} holds no flop")

    kinds = Counter()
    ungated = Counter()
    for inst in flops:
        clock = inst.findITerm("CLK")
        if clock is None:
            cannot_run(f"flop {inst.getName()} ({inst.getMaster().getName()}) has no CLK pin")
        kind, name = clock_source(clock)
        kinds[kind] += 1
        if kind != "gate":
            ungated[(unit(inst.getName()), kind, unit(name) if kind == "tied gate" else name)] += 1

    share = kinds["gate"] / len(flops)
    print(f"design: {arguments.design}")
    print("counted: every flop (DFF*, SDF*); gated when its clock pin leads back, through buffers and")
    print("inverters only, to a clock gate's GCLK whose enable is not tied high")
    for kind in ("gate", "tied gate", "port", "cell", "undriven", "unconnected"):
        if kinds[kind]:
            print(f"  {kind:12} {kinds[kind]:7d}")
    if ungated:
        print("ungated flops by unit and clock source:")
        for (owner, kind, name), count in ungated.most_common(12):
            print(f"  {count:6d}  {owner} from {kind} {name}")
    print(f"gated_flops_pct {100 * share:.2f} of {len(flops)} flops, limit at least {100 * LIMIT:.0f}")
    if share < LIMIT:
        print("FAIL")
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
