"""Share of SLVT standard cells against the specification's limit."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from design_loader import cannot_run, is_standard_cell, open_design  # noqa: E402

LIMIT = 0.35
FLAVOR_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="stage database, or a DEF or Verilog netlist")
    parser.add_argument("--top", help="top module of a netlist")
    arguments = parser.parse_args()

    design = open_design(arguments.design, arguments.top)
    block = design.getBlock()
    flavors = Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        if not is_standard_cell(master):
            continue
        found = re.search(r"_ASAP7_75t_([A-Z]+)$", master.getName())
        if not found or found.group(1) not in FLAVOR_NAMES:
            cannot_run(f"{inst.getName()} is a {master.getName()}, of no known threshold voltage")
        flavors[FLAVOR_NAMES[found.group(1)]] += 1

    cells = sum(flavors.values())
    if cells == 0:
        cannot_run(f"{arguments.design} holds no standard cell")
    share = flavors["SLVT"] / cells
    print(f"design: {arguments.design}")
    print("counted: standard cells with a signal pin (no tap, filler or decap), as sign-off's placed_cells")
    for flavor in ("LVT", "RVT", "SLVT", "SRAM"):
        print(f"  {flavor:5} {flavors[flavor]:7d}  {100 * flavors[flavor] / cells:5.1f}%")
    print(f"slvt_share_pct {100 * share:.2f} of {cells} cells, limit {100 * LIMIT:.0f}")
    if share > LIMIT:
        print("FAIL")
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
