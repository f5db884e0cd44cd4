"""Placed standard cells by kind: logic, clock tree, port buffers and hold buffers."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from design_loader import cannot_run, is_standard_cell, open_design  # noqa: E402

CLOCK_PORTS = ("clk", "cfg_clk")
# Cells that pass a clock on: buffers, inverters, delay cells and clock gates
CLOCK_CELL = re.compile(r"^(BUF|INV|CKINV|HB|ICG)")


def clock_tree(block):
    """Cells that the clock ports reach through buffers, inverters and clock gates."""
    found = set()
    nets = []
    for name in CLOCK_PORTS:
        bterm = block.findBTerm(name)
        if bterm is None or bterm.getNet() is None:
            cannot_run(f"no net on clock port {name}")
        nets.append(bterm.getNet())
    while nets:
        net = nets.pop()
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if inst.getName() in found or not CLOCK_CELL.match(inst.getMaster().getName()):
                continue
            # A clock gate passes the clock from its clock pin only.
            if inst.getMaster().getName().startswith("ICG") and iterm.getMTerm().getName() != "CLK":
                continue
            found.add(inst.getName())
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    nets.append(output.getNet())
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="stage database")
    arguments = parser.parse_args()

    design = open_design(arguments.design)
    block = design.getBlock()
    tree = clock_tree(block)
    kinds = Counter()
    for inst in block.getInsts():
        if not is_standard_cell(inst.getMaster()):
            continue
        name = inst.getName()
        if re.fullmatch(r"hold\d+", name):
            kinds["hold buffers"] += 1
        elif name.startswith("port_buffer_"):
            kinds["port buffers"] += 1
        elif name in tree:
            kinds["clock tree"] += 1
        else:
            kinds["logic"] += 1
    total = sum(kinds.values())
    if total == 0:
        cannot_run(f"{arguments.design} holds no standard cell")
    print(f"design: {arguments.design}")
    for kind in ("logic", "clock tree", "port buffers", "hold buffers"):
        print(f"  {kind:13} {kinds[kind]:7d}  {100 * kinds[kind] / total:5.1f}%")
    print(f"  {'all':13} {total:7d}")


if __name__ == "__main__":
    main()
