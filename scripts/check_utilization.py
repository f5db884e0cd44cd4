"""Starting utilization of the floorplan: standard cells and SRAMs over the core area."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from design_loader import cannot_run, is_standard_cell, open_design  # noqa: E402

TARGET = 0.54
# The same tolerance as the floorplan check in CI
TOLERANCE = 0.01


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="floorplan database, or a DEF")
    arguments = parser.parse_args()

    design = open_design(arguments.design)
    block = design.getBlock()
    core = block.getCoreArea()
    core_area = core.dx() * core.dy()
    if core_area == 0:
        cannot_run(f"{arguments.design} has no core area (no rows)")

    areas = {"standard cells": 0, "SRAMs": 0, "taps and fill": 0}
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight()
        if master.getType().startswith("BLOCK"):
            areas["SRAMs"] += area
        elif is_standard_cell(master):
            areas["standard cells"] += area
        else:
            areas["taps and fill"] += area
    if areas["standard cells"] == 0:
        cannot_run(f"{arguments.design} holds no standard cell")

    square_um = block.getDbUnitsPerMicron() ** 2
    print(f"design: {arguments.design}")
    print(f"core {core.dx() / block.getDbUnitsPerMicron():.2f} x {core.dy() / block.getDbUnitsPerMicron():.2f} um, "
          f"{core_area / square_um:.1f} um2")
    for name, area in areas.items():
        print(f"  {name:15} {area / square_um:10.1f} um2  {100 * area / core_area:5.1f}%")
    utilization = (areas["standard cells"] + areas["SRAMs"]) / core_area
    print("counted: standard cells with a signal pin and SRAMs, no taps")
    print(f"utilization_pct {100 * utilization:.2f}, target {100 * TARGET:.0f} within {100 * TOLERANCE:.0f}")
    if abs(utilization - TARGET) > TOLERANCE:
        print("FAIL")
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
