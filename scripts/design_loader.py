"""Opens a stage database, or a small DEF or Verilog netlist on the kit's LEF, for the project checks."""

import os
import sys
from pathlib import Path

from openroad import Design, Tech

FLAVORS = ("L", "R", "SL")


def cannot_run(message):
    """A check that cannot run fails, with status 2 to set it apart from a miss."""
    print(f"cannot run: {message}")
    sys.exit(2)


def kit_lefs():
    folder = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lef"
    lefs = [folder / "asap7_tech_1x_201209.lef"]
    lefs += [folder / f"asap7sc7p5t_28_{flavor}_1x_220121a.lef" for flavor in FLAVORS]
    lefs.append(folder / "fakeram7_64x256.lef")
    return lefs


def open_design(path, top=None):
    """A Design for an .odb, .def or .v file; a netlist is linked under top."""
    path = Path(path)
    if not path.is_file():
        cannot_run(f"{path} does not exist")
    tech = Tech()
    design = Design(tech)
    # The database goes with the Tech object, which must outlive the Design.
    design.tech = tech
    if path.suffix == ".odb":
        design.readDb(str(path))
    else:
        for lef in kit_lefs():
            tech.readLef(str(lef))
        if path.suffix == ".def":
            design.readDef(str(path))
        elif path.suffix == ".v":
            design.readVerilog(str(path))
            design.link(top or path.stem)
        else:
            cannot_run(f"{path} is no .odb, .def or .v file")
    if design.getBlock() is None:
        cannot_run(f"{path} holds no design")
    return design


def is_standard_cell(master):
    """A cell in the rows with a signal pin, so no tap, filler or decap: what sign-off counts as placed_cells."""
    if not master.getType().startswith("CORE"):
        return False
    return any(mterm.getSigType() not in ("POWER", "GROUND") for mterm in master.getMTerms())
