"""Port timing of the block's Liberty models in a top of two instances, against the flat block's."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from liberty_models import LibertyError, parse_group  # noqa: E402

INSTANCES = ("pipe0", "pipe1")
# Supply pins take no constraint at the top; the block's set_load names them.
SUPPLIES = {"VDD", "VSS"}
SIDES = ("setup", "hold")
# The model's delays are the block's own, derated, so they agree to the
# rounding. Its setup and hold times come from the kit's tables at the slews
# and arc conditions that the model writer sees, and a flop's figures there
# differ by up to about 2 ps between neighboring slews or between the scan
# conditions of one arc.
TOLERANCE_PS = 2.0

PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_]\w*)\s*;", re.M)
OBJECT = re.compile(r"\[get_(ports|clocks) \{([^}]*)\}\]")
REFERENCE = re.compile(r" -reference_pin \[get_pins \{([^}]*)\}\]")
# Commands that write_sdc gives for this block, each renamed for an instance
PER_INSTANCE = {"create_clock", "set_clock_uncertainty", "set_propagated_clock", "set_input_delay",
                "set_output_delay", "set_max_delay", "set_false_path", "set_case_analysis",
                "set_driving_cell", "set_load"}


class CannotRun(Exception):
    pass


def block_ports(netlist):
    """[(direction, name, msb, lsb)] of the netlist's module, buses with their range."""
    ports = [(direction, name, msb, lsb) for direction, msb, lsb, name in PORT.findall(netlist.read_text())]
    if not ports:
        raise CannotRun(f"{netlist} declares no port")
    return ports


def write_top(ports, path):
    lines = []
    names = [f"{instance}_{name}" for instance in INSTANCES for _, name, _, _ in ports]
    lines.append(f"module fbc_pair ({', '.join(names)});")
    for instance in INSTANCES:
        for direction, name, msb, lsb in ports:
            width = f"[{msb}:{lsb}] " if msb else ""
            lines.append(f"  {direction} {width}{instance}_{name};")
    for instance in INSTANCES:
        connections = ", ".join(f".{name}({instance}_{name})" for _, name, _, _ in ports)
        lines.append(f"  fbc {instance} ({connections});")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def read_references(path):
    """{reference pin: (late, early)} and {clock: (latest, earliest)} of the flat block's clocks file."""
    references = {}
    insertion = {}
    for line in path.read_text().splitlines():
        fields = tcl_list(line)
        if fields[0] == "reference" and len(fields) == 5:
            references[fields[2]] = (float(fields[3]), float(fields[4]))
        elif fields[0] == "insertion" and len(fields) == 4:
            insertion[fields[1]] = (float(fields[2]), float(fields[3]))
        else:
            raise CannotRun(f"{path}: cannot read {line!r}")
    return references, insertion


def tcl_list(line):
    return [braced or plain for braced, plain in re.findall(r"\{([^}]*)\}|(\S+)", line)]


def commands(text):
    joined = re.sub(r"\\\n\s*", " ", text)
    return [line.strip() for line in joined.splitlines() if line.strip() and not line.startswith("#")]


def translate(sdc, references):
    """The block's constraints for each instance of the top.

    A budget against a reference register becomes a plain delay from the
    clock's edge at the instance pin, since the register is inside the model:
    a -max delay adds the register's late arrival, a -min one its early
    arrival, as the flat block's timer counts them.
    """
    lines = []
    derates = {}
    for command in commands(sdc.read_text()):
        word = command.split()[0]
        if word == "current_design":
            continue
        if word == "set_timing_derate":
            # The SRAM's derates apply inside the block, which the model
            # replaces; the block-wide ones stay for the neighbors' drivers.
            if "[" not in command:
                lines.append(command)
                found = re.fullmatch(r"set_timing_derate -(early|late) ([\d.]+)", command)
                if not found:
                    raise CannotRun(f"cannot read derate {command!r}")
                derates[found.group(1)] = float(found.group(2))
            continue
        if word not in PER_INSTANCE:
            raise CannotRun(f"no translation for {command!r}")
        reference = REFERENCE.search(command)
        if reference:
            if reference.group(1) not in references:
                raise CannotRun(f"no arrival of reference {reference.group(1)}")
            late, early = references[reference.group(1)]
            found = re.match(r"(set_(input|output)_delay) (-?[\d.]+) (.*)", command)
            if not found or (" -max " in command) == (" -min " in command):
                raise CannotRun(f"cannot read {command!r}")
            arrival = late if " -max " in command else early
            sign = 1 if found.group(2) == "input" else -1
            command = f"{found.group(1)} {float(found.group(3)) + sign * arrival:.4f} {found.group(4)}"
            command = REFERENCE.sub("", command)
        ports = {name for kind, names in OBJECT.findall(command) if kind == "ports" for name in names.split()}
        if ports and ports <= SUPPLIES:
            continue
        for instance in INSTANCES:
            renamed = OBJECT.sub(lambda match: f"[get_{match.group(1)} {{"
                                 + " ".join(f"{instance}_{name}" for name in match.group(2).split()) + "}]", command)
            if word == "create_clock":
                renamed = re.sub(r"-name (\S+)", rf"-name {instance}_\1", renamed)
            elif word == "set_clock_uncertainty":
                renamed = re.sub(r"(\S+)$", rf"{instance}_\1", renamed)
            if "get_pins" in renamed or "get_cells" in renamed or "get_nets" in renamed:
                raise CannotRun(f"{command!r} names an object inside the block")
            lines.append(renamed)
    # The model carries the block's derates in its own figures.
    lines.append("set_timing_derate -cell_delay -early 1.0 [get_lib_cells {*/fbc}]")
    lines.append("set_timing_derate -cell_delay -late 1.0 [get_lib_cells {*/fbc}]")
    if set(derates) != {"early", "late"}:
        raise CannotRun(f"{sdc} sets no block-wide early and late derate")
    return "\n".join(lines) + "\n"


def clock_tree_paths(model):
    """{(clock pin, min|max): rising figure} of the model's clock tree paths."""
    try:
        library = parse_group(model.read_text())
    except (LibertyError, IndexError) as error:
        raise CannotRun(f"{model}: {error}")
    found = {}
    for cell in library.all("cell"):
        for pin in cell.all("pin"):
            for timing in pin.all("timing"):
                kind = timing.attributes.get("timing_type", "")
                if kind.endswith("_clock_tree_path"):
                    rise = timing.all("cell_rise")
                    if not rise:
                        raise CannotRun(f"{model}: {kind} of {pin.names[0]} has no cell_rise")
                    found[(pin.names[0], kind.split("_")[0])] = float(rise[0].attributes["values"][0])
    return found


def read_slacks(path):
    """{port: {(setup|hold, clocked|bounded): slack or None, (setup|hold, clock): far clock or None}}"""
    if not path.is_file():
        raise CannotRun(f"{path} was not written")
    slacks = {}
    for line in path.read_text().splitlines():
        fields = tcl_list(line)
        if len(fields) != 7:
            raise CannotRun(f"{path}: cannot read {line!r}")
        figures = {}
        for side, (clocked, bounded, clock) in zip(SIDES, (fields[1:4], fields[4:7])):
            figures[(side, "clocked")] = None if clocked == "none" else float(clocked)
            figures[(side, "bounded")] = None if bounded == "none" else float(bounded)
            figures[(side, "clock")] = None if clock == "none" else clock
        slacks[fields[0]] = figures
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output", type=Path, help="folder for the top, its constraints and the reports")
    parser.add_argument("--block", type=Path, required=True, help="folder with the flat block's timing")
    parser.add_argument("--netlist", type=Path, required=True, help="the block's netlist, for its ports")
    parser.add_argument("--lef", type=Path, required=True, help="the block's abstract")
    parser.add_argument("--model", nargs=3, action="append", metavar=("CORNER", "LATE", "EARLY"), required=True,
                        help="a corner with the late and the early view of the model")
    arguments = parser.parse_args()
    arguments.output.mkdir(parents=True, exist_ok=True)

    try:
        ports = block_ports(arguments.netlist)
        top = arguments.output / "fbc_pair.v"
        write_top(ports, top)
        results = {}
        for corner, late, early in arguments.model:
            results[corner] = run_corner(arguments, corner, Path(late), Path(early), top)
    except CannotRun as error:
        print(f"cannot run: {error}")
        sys.exit(2)
    failures = report(results, arguments)
    if failures:
        print("FAIL")
        sys.exit(1)
    print("PASS")


def run_corner(arguments, corner, model, early, top):
    for path in (model, early, arguments.netlist, arguments.lef):
        if not path.is_file():
            raise CannotRun(f"{path} does not exist")
    references, insertion = read_references(arguments.block / f"block_{corner}.clocks")
    constraints = translate(arguments.block / f"block_{corner}.sdc", references)
    sdc = arguments.output / f"pair_{corner}.sdc"
    sdc.write_text(constraints)
    log = arguments.output / f"pair_{corner}.log"
    environment = dict(os.environ, CHECK_CORNER=corner, CHECK_OUTPUT=str(arguments.output), CHECK_LEF=str(arguments.lef),
                       CHECK_MODEL=str(model), CHECK_EARLY_MODEL=str(early), CHECK_TOP=str(top), CHECK_SDC=str(sdc))
    try:
        with open(log, "w") as file:
            status = subprocess.run(["openroad", "-threads", "2", "-no_init", "-no_splash", "-exit", "scripts/pair_ports.tcl"],
                                    env=environment, stdout=file, stderr=subprocess.STDOUT).returncode
    except OSError as error:
        raise CannotRun(f"openroad: {error}")
    text = log.read_text()
    if status != 0 or re.search(r"^\[ERROR|^Error|^cannot run", text, re.M):
        raise CannotRun(f"the top's timing at {corner} failed (status {status}, see {log})")
    arrivals = {}
    for line in (arguments.output / f"pair_{corner}.clocks").read_text().splitlines():
        fields = tcl_list(line)
        arrivals[(fields[1], fields[2])] = (float(fields[3]), float(fields[4]))
    return {
        "model": model,
        "early": early,
        "block": read_slacks(arguments.block / f"block_{corner}.ports"),
        "pair": {instance: read_slacks(arguments.output / f"pair_{corner}_{instance}.ports") for instance in INSTANCES},
        "insertion": insertion,
        "arrivals": arrivals,
        "tree": clock_tree_paths(model),
    }


def figure(slack):
    return "none" if slack is None else f"{slack:.2f}"


def group(port):
    return port.split("[")[0]


def report(results, arguments):
    failures = 0
    detail = []
    print(f"top: fbc_pair, {' and '.join(INSTANCES)} side by side on the abstract {arguments.lef}")
    print(f"block: the final database with its SPEF, timed as sign-off times it ({arguments.block})")
    print(f"tolerance: {TOLERANCE_PS} ps on each port's slack and on each clock's insertion delay")
    groups = {}
    for corner, result in results.items():
        print(f"corner {corner}: {result['model']} (late), {result['early']} (early)")

        # Insertion delay through the model: the clock's arrival at the
        # instance pin from the neighbor's driver, then the model's tree.
        for clock in ("clk", "cfg_clk"):
            if (clock, "max") not in result["tree"] or (clock, "min") not in result["tree"]:
                print(f"  {clock}: the model gives no clock tree path")
                failures += 1
                continue
            if clock not in result["insertion"]:
                raise CannotRun(f"the block's timing gives no insertion delay of {clock}")
            for instance in INSTANCES:
                late, early = result["arrivals"][(instance, clock)]
                through = (late + result["tree"][(clock, "max")], early + result["tree"][(clock, "min")])
                latest, earliest = result["insertion"][clock]
                differences = (through[0] - latest, through[1] - earliest)
                bad = max(abs(value) for value in differences) > TOLERANCE_PS
                failures += bad
                if instance == INSTANCES[0] or bad:
                    print(f"  insertion {clock} at {instance}: latest {through[0]:.1f} ps through the model, {latest:.1f} routed "
                          f"({differences[0]:+.1f}); earliest {through[1]:.1f}, {earliest:.1f} ({differences[1]:+.1f})"
                          + (" beyond the tolerance" if bad else ""))

        for side in SIDES:
            compared = 0
            worst = None
            beyond = []
            for instance in INSTANCES:
                pair = result["pair"][instance]
                for port, figures in sorted(result["block"].items()):
                    if port not in pair:
                        beyond.append(f"{instance}/{port}: no such port at the top")
                        continue
                    block = figures[(side, "clocked")]
                    model = pair[port][(side, "clocked")]
                    if block is None and model is None:
                        pass
                    elif block is None or model is None:
                        beyond.append(f"{instance}/{port}: {side} slack {figure(block)} in the block, "
                                      f"{figure(model)} through the model")
                    else:
                        difference = model - block
                        compared += 1
                        detail.append(f"{corner} {side:5} {instance} {port:16} {block:9.2f} {model:9.2f} {difference:+7.2f}")
                        key = (corner, side, group(port))
                        if key not in groups or abs(difference) > abs(groups[key][0]):
                            groups[key] = (difference, port)
                        if worst is None or abs(difference) > abs(worst[0]):
                            worst = (difference, instance, port, block, model)
                        if abs(difference) > TOLERANCE_PS:
                            beyond.append(f"{instance}/{port}: {side} slack {block:.2f} in the block, {model:.2f} "
                                          f"through the model ({difference:+.2f})")
                    # A bound that ignores clock latency can't be repeated
                    # through a model whose arcs hold the block's clock
                    # tree, so only its presence is compared.
                    bounded = (figures[(side, "bounded")], pair[port][(side, "bounded")])
                    if (bounded[0] is None) != (bounded[1] is None):
                        beyond.append(f"{instance}/{port}: bounded {side} slack {figure(bounded[0])} in the block, "
                                      f"{figure(bounded[1])} through the model")
            failures += len(beyond)
            if worst:
                print(f"  {side}: {compared} port slacks compared, worst disagreement {worst[0]:+.2f} ps at "
                      f"{worst[1]}/{worst[2]} ({worst[3]:.2f} in the block, {worst[4]:.2f} through the model)")
            else:
                print(f"  {side}: no port slack compared")
                failures += 1
            for line in beyond[:10]:
                print(f"    {line}")
            if len(beyond) > 10:
                print(f"    and {len(beyond) - 10} more")
            print(f"  {side}_beyond_tolerance_{corner} {len(beyond)}")

        bounded = sorted(port for port, figures in result["block"].items()
                         if figures[("setup", "bounded")] is not None or figures[("hold", "bounded")] is not None)
        if bounded:
            print(f"  under a bound that ignores clock latency, compared for presence only: {' '.join(bounded)}")

    print("worst disagreement by port group, ps (model less block):")
    names = sorted({key[2] for key in groups})
    columns = [(corner, side) for corner in results for side in SIDES]
    print("  " + f"{'port':12}" + "".join(f"{corner + ' ' + side:>12}" for corner, side in columns))
    for name in names:
        cells = [f"{groups[(corner, side, name)][0]:+12.2f}" if (corner, side, name) in groups else f"{'-':>12}"
                 for corner, side in columns]
        print("  " + f"{name:12}" + "".join(cells))
    (arguments.output / "ports.txt").write_text(
        "corner side instance port block_slack model_slack difference\n" + "\n".join(detail) + "\n")
    return failures


if __name__ == "__main__":
    main()
