"""Delays and clock-to-output arcs of the block's Liberty model, for flow/views.tcl."""

import argparse
import gzip
import re
import sys
from pathlib import Path

PAIR = re.compile(r"\((-?[\d.]+)::(-?[\d.]+)\)")
INTERCONNECT = re.compile(r"\s*\(INTERCONNECT (\S+) (\S+) ")
DERATE = re.compile(r"set_timing_derate(?: -(cell_delay|net_delay|cell_check))? -(early|late) ([\d.]+)"
                    r"(?: \[get_lib_cells \{[^}/]+/([^}/]+)\}\])?")


class ModelError(Exception):
    pass


def read_derates(sdc):
    """{(cell_delay|net_delay|cell_check, early|late, cell or '*'): factor} of the constraints."""
    derates = {}
    for line in sdc.read_text().splitlines():
        if not line.startswith("set_timing_derate"):
            continue
        found = DERATE.fullmatch(line.strip())
        if not found:
            raise ModelError(f"{sdc}: no rule for {line!r}")
        kind, side, value, cell = found.groups()
        # A derate without a type covers cell and net delays, not checks.
        for each in [kind] if kind else ["cell_delay", "net_delay"]:
            derates[(each, side, cell or "*")] = float(value)
    if ("cell_delay", "late", "*") not in derates or ("cell_delay", "early", "*") not in derates:
        raise ModelError(f"{sdc} sets no block-wide early and late derate")
    return derates


def factors(derates, kind, cell):
    return tuple(derates.get((kind, side, cell), derates.get((kind, side, "*"), 1.0)) for side in ("early", "late"))


def numbers(text):
    return [float(value) for value in re.findall(r"-?[\d.]+(?:e-?\d+)?", text)]


def driver_tables(library, cell, pin):
    """{rise|fall of the driver's output: (input edge, slew index, load index, values)} of the cell's arc to pin."""
    opener = gzip.open if library.suffix == ".gz" else open
    with opener(library, "rt") as file:
        text = file.read().replace("\\\n", " ")
    found = re.search(r"^\s*cell\s*\(\s*\"?" + re.escape(cell) + r"\"?\s*\)\s*\{", text, re.M)
    if not found:
        raise ModelError(f"{library} has no cell {cell}")
    body = text[found.end() - 1:group_end(text, found.end() - 1)]
    found = re.search(r"\bpin\s*\(\s*\"?" + re.escape(pin) + r"\"?\s*\)\s*\{", body)
    if not found:
        raise ModelError(f"{cell} has no pin {pin}")
    body = body[found.end() - 1:group_end(body, found.end() - 1)]
    timings = [body[match.end() - 1:group_end(body, match.end() - 1)] for match in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body)]
    if len(timings) != 1:
        raise ModelError(f"{cell}/{pin} has {len(timings)} timing arcs, not one")
    sense = re.search(r"timing_sense\s*:\s*(\w+)", timings[0])
    if not sense or sense.group(1) not in ("positive_unate", "negative_unate"):
        raise ModelError(f"{cell}/{pin} is not unate")
    tables = {}
    for edge in ("rise", "fall"):
        table = re.search(r"cell_" + edge + r"\s*\(\s*(\w+)\s*\)\s*\{([^}]*)\}", timings[0])
        template = table and re.search(r"lu_table_template\s*\(\s*" + table.group(1) + r"\s*\)\s*\{([^}]*)\}", text)
        if not template or re.findall(r"variable_\d\s*:\s*(\w+)", template.group(1)) != [
                "input_net_transition", "total_output_net_capacitance"]:
            raise ModelError(f"{cell}/{pin} has no cell_{edge} table over slew and load")
        slews = numbers(re.search(r"index_1\s*\(([^)]*)\)", table.group(2)).group(1))
        loads = numbers(re.search(r"index_2\s*\(([^)]*)\)", table.group(2)).group(1))
        values = numbers(re.search(r"values\s*\((.*)\)", table.group(2), re.S).group(1))
        if len(values) != len(slews) * len(loads):
            raise ModelError(f"{cell}/{pin} cell_{edge} has {len(values)} values")
        source = edge if sense.group(1) == "positive_unate" else {"rise": "fall", "fall": "rise"}[edge]
        tables[edge] = (source, slews, loads, [values[row * len(loads):(row + 1) * len(loads)] for row in range(len(slews))])
    return tables


def segment(axis, value):
    """The index of the axis segment that holds the value, or the end segment beyond it, as OpenSTA takes it."""
    return max(0, min(len(axis) - 2, sum(point <= value for point in axis) - 1))


def lookup(table, slew, load):
    _, slews, loads, values = table
    row = segment(slews, slew)
    column = segment(loads, load)
    along = (slew - slews[row]) / (slews[row + 1] - slews[row])
    across = (load - loads[column]) / (loads[column + 1] - loads[column])
    low = values[row][column] + across * (values[row][column + 1] - values[row][column])
    high = values[row + 1][column] + across * (values[row + 1][column + 1] - values[row + 1][column])
    return low + along * (high - low)


def read_inputs(path):
    """{input: (driver's delay into the lumped net, rise and fall, and the net's capacitance)}

    OpenSTA times a driving cell at a port by the growth of its delay from
    no load to the load on the net.
    """
    inputs = {}
    tables = {}
    for line in path.read_text().splitlines():
        fields = [braced or plain for braced, plain in re.findall(r"\{([^}]*)\}|(\S+)", line)]
        if len(fields) != 8:
            raise ModelError(f"{path}: cannot read {line!r}")
        port, library, cell, pin = fields[:4]
        rise, fall, load, capacitance = (float(field) for field in fields[4:])
        if (library, cell, pin) not in tables:
            tables[(library, cell, pin)] = driver_tables(Path(library), cell, pin)
        delays = []
        for edge, table in tables[(library, cell, pin)].items():
            slew = rise if table[0] == "rise" else fall
            delays.append(lookup(table, slew, capacitance + load) - lookup(table, slew, 0.0))
        inputs[port] = (*delays, capacitance)
    return inputs


def derate(arguments):
    """Derates the delays as the constraints do, and takes the top's lumped driver delay out of each input's net.

    Early figures (the first of each pair) take the early derate and late
    ones the late derate. The SDF's delay on a net from an input port holds
    the neighbor's driver into that net with its resistance; the top times
    the same driver into the pin's capacitance, so the net keeps that delay
    less the top's. The timing checks are dropped, so that the model writer
    takes them from the Liberty tables under the arc conditions as the block
    does: the SDF gives conditional checks that come out up to 3 ps off the
    block's. The SRAM's check derate is lost with them, and no port path
    ends at an SRAM.
    """
    derates = read_derates(arguments.constraints)
    inputs = read_inputs(arguments.inputs)
    driver_early, driver_late = factors(derates, "cell_delay", "*")
    output = []
    section = None
    cell = None
    nets = 0
    for line in arguments.driven.read_text().splitlines(keepends=True):
        stripped = line.strip()
        if stripped.startswith("(CELLTYPE"):
            cell = stripped.split('"')[1]
        elif stripped.startswith("(DELAY"):
            section = "delay"
        elif stripped.startswith("(TIMINGCHECK"):
            section = "check"
        if section == "check":
            if stripped == ")":
                section = None
            continue
        if section != "delay":
            output.append(line)
            continue
        found = INTERCONNECT.match(line)
        early, late = factors(derates, "net_delay" if found else "cell_delay", "*" if found else cell)
        if found and "/" not in found.group(1):
            if found.group(1) not in inputs:
                raise ModelError(f"no driver of input {found.group(1)}")
            pairs = PAIR.findall(line)
            if len(pairs) != 2:
                raise ModelError(f"cannot read {stripped!r}")
            figures = [f"({float(low) * early - delay * driver_early:.4f}::{float(high) * late - delay * driver_late:.4f})"
                       for (low, high), delay in zip(pairs, inputs[found.group(1)][:2])]
            line = line[:line.index("(", line.index(found.group(2)))] + " ".join(figures) + ")\n"
            nets += 1
        else:
            line = PAIR.sub(lambda pair: f"({float(pair.group(1)) * early:.4f}::{float(pair.group(2)) * late:.4f})", line)
        output.append(line)
    arguments.output.write_text("".join(output))
    print(f"timing_model: {nets} nets from {len(inputs)} driven inputs, derates {sorted(derates.items())}")


def group_end(text, start):
    """Index after the brace that closes the one at start."""
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position + 1
    raise ModelError("unbalanced braces in the model")


def read_ports(path):
    """{port: (load outside the block, and for an output its earliest rise, latest rise, earliest fall, latest fall)}"""
    ports = {}
    for line in path.read_text().splitlines():
        fields = [braced or plain for braced, plain in re.findall(r"\{([^}]*)\}|(\S+)", line)]
        try:
            ports[fields[0]] = tuple(float(field) for field in fields[1:])
        except (ValueError, IndexError):
            raise ModelError(f"{path}: cannot read {line!r}")
    return ports


def at_load(table, load):
    """The delay table's figure at a load, between or beyond its nearest points."""
    index = [float(value) for value in re.search(r'index_1\("([^"]*)"\)', table).group(1).split(",")]
    values = [float(value) for value in re.search(r'values\("([^"]*)"\)', table).group(1).split(",")]
    low = max(0, min(len(index) - 2, sum(point <= load for point in index) - 1))
    slope = (values[low + 1] - values[low]) / (index[low + 1] - index[low])
    return values[low] + slope * (load - index[low])


def shifted(table, offset):
    return re.sub(r'values\("([^"]*)"\)',
                  lambda found: 'values("' + ",".join(f"{float(value) + offset:.5f}" for value in found.group(1).split(",")) + '")',
                  table)


def in_order(text):
    """The model with each pin's timing groups sorted by clock and kind, since OpenSTA writes them in no fixed order."""
    pieces = []
    position = 0
    for found in re.finditer(r'pin\("[^"]+"\) \{', text):
        if found.start() < position:
            continue
        end = group_end(text, found.end() - 1)
        body = text[found.start():end]
        groups = [(match.start(), group_end(body, match.end() - 1))
                  for match in re.finditer(r"\n\s*timing\(\) \{", body)]
        if len(groups) > 1:
            texts = [body[start:stop] for start, stop in groups]
            ordered = sorted(texts, key=lambda group: re.findall(r'(?:related_pin|timing_type) : "?(\w*)', group))
            if "".join(body[stop:start] for (_, stop), (start, _) in zip(groups, groups[1:])).strip():
                raise ModelError("a pin holds more than timing groups between them")
            body = body[:groups[0][0]] + "".join(ordered) + body[groups[-1][1]:]
        pieces += [text[position:found.start()], body]
        position = end
    pieces.append(text[position:])
    return "".join(pieces)


def arcs(arguments):
    """Writes the late and the early view of the model from OpenSTA's, with the block's own output arrivals.

    OpenSTA's model takes each output's delay from the latest path and the
    last cell's nominal table. Each view keeps that table's dependence on the
    load, but its figure at the load of the constraints (the table's index
    is the whole net's capacitance, the pin's own included) becomes the
    block's latest (late view) or earliest (early view) arrival under that
    load with the derates, so that hold at the outputs sees the earliest
    path.
    """
    text = in_order(arguments.model.read_text())
    ports = read_ports(arguments.ports)
    inputs = read_inputs(arguments.inputs)
    edits = {"late": [], "early": []}
    for found in re.finditer(r'pin\("([^"]+)"\) \{', text):
        name = found.group(1)
        end = group_end(text, found.end() - 1)
        body = text[found.start():end]
        own = re.search(r"capacitance : ([\d.]+);", body)
        if name in inputs and (not own or abs(float(own.group(1)) - inputs[name][2]) > 0.001):
            raise ModelError(f"input {name}: the derating took {inputs[name][2]} fF, the model gives {own and own.group(1)}")
        edges = [timing for timing in re.finditer(r"timing\(\) \{", body)
                 if re.search(r"timing_type : (rising|falling)_edge;", body[timing.start():group_end(body, timing.end() - 1)])]
        if not edges:
            continue
        if len(edges) > 1 or "direction : output;" not in body or not own or len(ports.get(name, ())) != 5:
            raise ModelError(f"pin {name} is no output with one clock edge, a capacitance and its arrivals")
        load, earliest_rise, latest_rise, earliest_fall, latest_fall = ports[name]
        timing_start = found.start() + edges[0].start()
        timing_end = found.start() + group_end(body, edges[0].end() - 1)
        timing = text[timing_start:timing_end]
        for view, (rise, fall) in (("late", (latest_rise, latest_fall)), ("early", (earliest_rise, earliest_fall))):
            edited = timing
            for kind, arrival in (("cell_rise", rise), ("cell_fall", fall)):
                table = re.search(kind + r"\(\w+\) \{[^}]*\}", edited)
                if not table:
                    raise ModelError(f"output {name} has no {kind} table")
                replacement = shifted(table.group(0), arrival - at_load(table.group(0), float(own.group(1)) + load))
                edited = edited[:table.start()] + replacement + edited[table.end():]
            edits[view].append((timing_start, timing_end, edited))

    for view, path in (("late", arguments.late), ("early", arguments.early)):
        pieces = []
        position = 0
        for start, end, edited in edits[view]:
            pieces += [text[position:start], edited]
            position = end
        pieces.append(text[position:])
        result = "".join(pieces)
        if view == "early":
            result = re.sub(r"^library \((\w+)\)", r"library (\1_early)", result, count=1, flags=re.M)
        header = arguments.header.replace("VIEW", view)
        path.write_text("".join(f"/* {line} */\n" for line in header.split("\n")) + result)
    print(f"timing_model: {len(edits['late'])} clock-to-output arcs in the late and early views")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("derate")
    command.add_argument("driven", type=Path, help="SDF with the neighbors' drivers and loads")
    command.add_argument("inputs", type=Path, help="each input's driver, slews, load and net capacitance")
    command.add_argument("constraints", type=Path, help="SDC with the derates, as write_sdc gives them")
    command.add_argument("output", type=Path)
    command = commands.add_parser("arcs")
    command.add_argument("model", type=Path, help="Liberty model from write_timing_model")
    command.add_argument("ports", type=Path, help="each port's load, and each output's earliest and latest arrival")
    command.add_argument("inputs", type=Path, help="each input's driver, slews, load and net capacitance")
    command.add_argument("late", type=Path)
    command.add_argument("early", type=Path)
    command.add_argument("--header", required=True, help="header lines; VIEW stands for late or early")
    arguments = parser.parse_args()
    try:
        {"derate": derate, "arcs": arcs}[arguments.command](arguments)
    except (ModelError, OSError) as error:
        sys.exit(f"timing_model: {error}")


if __name__ == "__main__":
    main()
