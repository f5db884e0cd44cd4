"""Writes Verilog models, from their Liberty functions, of the kit cells that a netlist uses."""

import argparse
import gzip
import os
import re
import sys
from pathlib import Path

FLAVORS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\((\s*\))?", re.M)


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []

    def all(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text):
    text = text.replace("\\\n", " ")
    pattern = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|"((?:[^"\\]|\\.)*)"|([{}();:,])|([^\s{}();:,"]+)', re.S)
    position = 0
    while position < len(text):
        match = pattern.match(text, position)
        if not match:
            raise LibertyError(f"cannot read Liberty text near {text[position:position + 40]!r}")
        position = match.end()
        if match.group(1) is not None:
            yield ("string", match.group(1))
        elif match.group(2):
            yield ("mark", match.group(2))
        elif match.group(3):
            yield ("word", match.group(3))


class Parser:
    def __init__(self, text):
        self.stream = list(tokens(text))
        self.position = 0

    def peek(self):
        return self.stream[self.position]

    def take(self):
        self.position += 1
        return self.stream[self.position - 1]

    def group(self, kind):
        arguments = []
        if self.take() != ("mark", "("):
            raise LibertyError(f"group {kind} has no argument list")
        while self.peek() != ("mark", ")"):
            token = self.take()
            if token != ("mark", ","):
                arguments.append(token[1])
        self.take()
        result = Group(kind, arguments)
        if self.take() != ("mark", "{"):
            raise LibertyError(f"group {kind} has no body")
        while self.peek() != ("mark", "}"):
            name = self.take()[1]
            token = self.take()
            if token == ("mark", ":"):
                # A simple attribute's value is one word or string, and its
                # semicolon is left out in some of the kit's files.
                result.attributes[name] = self.take()[1]
                if self.peek() == ("mark", ";"):
                    self.take()
            elif token == ("mark", "("):
                start = self.position - 1
                depth = 1
                while depth:
                    token = self.take()
                    depth += {("mark", "("): 1, ("mark", ")"): -1}.get(token, 0)
                if self.peek() == ("mark", "{"):
                    self.position = start
                    result.groups.append(self.group(name))
                else:
                    values = [token[1] for token in self.stream[start + 1:self.position - 1] if token != ("mark", ",")]
                    result.attributes[name] = values
                    if self.peek() == ("mark", ";"):
                        self.take()
            else:
                raise LibertyError(f"unexpected {token[1]!r} after {name!r}")
        self.take()
        return result


def parse_group(text):
    """The first group in text, with its attributes and subgroups."""
    parser = Parser(text)
    return parser.group(parser.take()[1])


def cell_texts(path, wanted):
    """{cell name: its group's text} for the wanted cells that the file defines."""
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as file:
        text = file.read()
    found = {}
    for match in re.finditer(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text, re.M):
        name = match.group(1)
        if name not in wanted:
            continue
        depth = 0
        for position in range(match.end() - 1, len(text)):
            if text[position] == "{":
                depth += 1
            elif text[position] == "}":
                depth -= 1
                if depth == 0:
                    break
        found[name] = text[match.start():position + 1].strip()
    return found


def expression(text, names):
    """A Liberty boolean function as a Verilog expression; names maps a pin or state to its signal."""
    parts = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]|\S", text)
    position = 0

    def peek():
        return parts[position] if position < len(parts) else None

    def take():
        nonlocal position
        position += 1
        return parts[position - 1]

    def sum_():
        terms = [xor()]
        while peek() in ("+", "|"):
            take()
            terms.append(xor())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def xor():
        terms = [product()]
        while peek() == "^":
            take()
            terms.append(product())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def product():
        terms = [factor()]
        while peek() in ("*", "&") or peek() is not None and (peek() in ("!", "(", "0", "1") or re.match(r"[A-Za-z_]", peek())):
            if peek() in ("*", "&"):
                take()
            terms.append(factor())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def factor():
        token = take() if peek() is not None else None
        if token == "!":
            value = "~" + factor()
        elif token == "(":
            value = sum_()
            if take() != ")":
                raise LibertyError(f"unbalanced function {text!r}")
        elif token in ("0", "1"):
            value = f"1'b{token}"
        elif token is not None and re.match(r"[A-Za-z_]", token):
            if token not in names:
                raise LibertyError(f"function {text!r} names {token}, which is no pin or state")
            value = names[token]
        else:
            raise LibertyError(f"cannot read function {text!r}")
        while peek() == "'":
            take()
            value = "~" + value
        return value

    result = sum_()
    if position != len(parts):
        raise LibertyError(f"cannot read function {text!r}")
    return result


def event(signal):
    return f"negedge {signal[1:]}" if re.fullmatch(r"~\w+", signal) else f"posedge {signal}"


def model(cell):
    pins = {}
    for pin in cell.all("pin"):
        for name in pin.names:
            pins[name] = pin
    ports = [name for name, pin in pins.items() if pin.attributes.get("direction") in ("input", "output", "inout")]
    names = {name: name for name in ports}
    lines = []
    states = cell.all("ff") + cell.all("latch")
    for group in states:
        for index, name in enumerate(group.names):
            names[name] = f"{group.names[0]}_state" if index == 0 else f"~{group.names[0]}_state"
    for table in cell.all("statetable"):
        names[table.names[1].split()[0]] = "table_state"
    for name, pin in pins.items():
        if pin.attributes.get("direction") == "internal" and "internal_node" in pin.attributes:
            names[name] = names[pin.attributes["internal_node"]]

    for group in cell.all("ff"):
        state = f"{group.names[0]}_state"
        clock = expression(group.attributes["clocked_on"], names)
        data = expression(group.attributes["next_state"], names)
        clear = expression(group.attributes["clear"], names) if "clear" in group.attributes else None
        preset = expression(group.attributes["preset"], names) if "preset" in group.attributes else None
        triggers = [event(clock)] + [event(signal) for signal in (clear, preset) if signal]
        lines.append(f"  reg {state}_stored;")
        body = ""
        if clear:
            body += f"if ({clear}) {state}_stored <= 1'b0; else "
        if preset:
            body += f"if ({preset}) {state}_stored <= 1'b1; else "
        lines.append(f"  always @({' or '.join(triggers)}) {body}{state}_stored <= {data};")
        # An asynchronous clear or preset also acts by level, so that one already
        # asserted when the simulation starts needs no edge.
        value = f"{state}_stored"
        if preset:
            value = f"({preset}) ? 1'b1 : {value}"
        if clear:
            value = f"({clear}) ? 1'b0 : {value}"
        if clear and preset:
            both = "1'b1" if group.attributes.get("clear_preset_var1") == "H" else "1'b0"
            value = f"({clear}) & ({preset}) ? {both} : {value}"
        lines.append(f"  wire {state} = {value};")

    for group in cell.all("latch"):
        state = f"{group.names[0]}_state"
        enable = expression(group.attributes["enable"], names)
        data = expression(group.attributes["data_in"], names)
        lines.append(f"  reg {state};")
        lines.append(f"  always @* if ({enable}) {state} = {data};")

    for table in cell.all("statetable"):
        inputs = table.names[0].split()
        rows = [row.strip() for row in table.attributes["table"].split(",") if row.strip()]
        cases = []
        for row in rows:
            fields = [field.split() for field in row.split(":")]
            if len(fields) != 3 or fields[1] != ["-"] or len(fields[0]) != len(inputs) or fields[2][0] not in "LHN":
                raise LibertyError(f"cell {cell.names[0]}: statetable row {row!r} is not of the form 'inputs : - : L|H|N'")
            terms = [("~" if level == "L" else "") + names[pin] for pin, level in zip(inputs, fields[0]) if level != "-"]
            condition = " & ".join(terms) if terms else "1'b1"
            action = ";" if fields[2][0] == "N" else f"table_state = 1'b{int(fields[2][0] == 'H')};"
            cases.append(f"if ({condition}) {action}")
        lines.append("  reg table_state;")
        lines.append("  always @* " + " else ".join(cases))

    for name, pin in pins.items():
        if pin.attributes.get("direction") != "output":
            continue
        function = pin.attributes.get("function") or pin.attributes.get("state_function")
        if function is None:
            raise LibertyError(f"cell {cell.names[0]}: output {name} has no function")
        lines.append(f"  assign {name} = {expression(function, names)};")

    declarations = [f"  {pins[name].attributes['direction']} {name};" for name in ports]
    return "\n".join([f"module {cell.names[0]} ({', '.join(ports)});", *declarations, *lines, "endmodule", ""])


def used_cells(netlist):
    """{cell: whether some instance connects a pin} of the cells that the netlist instantiates."""
    text = netlist.read_text()
    defined = set(re.findall(r"^\s*module\s+([\w$]+)", text, re.M))
    keywords = {"module", "input", "output", "inout", "wire", "reg", "assign", "always", "logic"}
    cells = {}
    for kind, empty in INSTANCE.findall(text):
        if kind not in defined and kind not in keywords:
            cells[kind] = cells.get(kind, False) or not empty
    return cells


def liberty_files(cells, corner):
    folder = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lib/NLDM"
    flavors = {FLAVORS[match.group(1)] for cell in cells if (match := re.search(r"_ASAP7_75t_(\w+)$", cell))}
    files = []
    for flavor in sorted(flavors):
        files += sorted(folder.glob(f"asap7sc7p5t_*_{flavor}_{corner}_nldm_2*.lib*"))
    return files


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("output", type=Path)
    parser.add_argument("--modeled", nargs="*", default=[], help="modules that other files model")
    arguments = parser.parse_args()

    used = used_cells(arguments.netlist)
    cells = used.keys() - set(arguments.modeled)
    groups = {}
    for path in liberty_files(cells, "TT"):
        for name, text in cell_texts(path, cells - groups.keys()).items():
            groups[name] = parse_group(text)
    # Taps and fillers have no Liberty view and no connection.
    physical = {name for name in cells - groups.keys() if not used[name]}
    missing = sorted(cells - groups.keys() - physical)
    if missing:
        sys.exit(f"liberty_models: no Liberty view of {', '.join(missing)}")
    models = [model(groups[name]) for name in sorted(groups)]
    models += [f"module {name} ();\nendmodule\n" for name in sorted(physical)]
    arguments.output.write_text("\n".join(models))
    print(f"liberty_models: {len(models)} cell models for {arguments.netlist}")


if __name__ == "__main__":
    try:
        main()
    except LibertyError as error:
        sys.exit(f"liberty_models: {error}")
