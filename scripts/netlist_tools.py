"""Reads the flat gate netlists that OpenROAD writes, for the project's own simulations."""

import re
from dataclasses import dataclass, field

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", re.M)
WIRE = re.compile(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?(\\\S+\s|[A-Za-z_][\w$]*)\s*;", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


@dataclass
class Netlist:
    instances: list = field(default_factory=list)  # (cell, name, {pin: net})
    assigns: dict = field(default_factory=dict)  # left net: right net


def clean(name):
    return name.strip()


def read(text):
    netlist = Netlist()
    for cell, name, body in INSTANCE.findall(text):
        if cell in KEYWORDS:
            continue
        pins = {pin: clean(net) for pin, net in CONNECTION.findall(body) if net.strip()}
        netlist.instances.append((cell, clean(name), pins))
    for left, right in ASSIGN.findall(text):
        netlist.assigns[clean(left)] = clean(right)
    return netlist


def legal_copy(source, output):
    """Copies the netlist, renaming each net that shares its name with an instance.

    The database keeps instances and nets apart, but in Verilog they share one
    name space, so such a netlist does not compile. Returns the renamed nets.
    """
    text = source.read_text()
    instances = {clean(name) for cell, name, _ in INSTANCE.findall(text) if cell not in KEYWORDS}
    clashes = {clean(name) for name in WIRE.findall(text)} & instances

    def rename(match):
        name = match.group(2)
        return match.group(1) + (f"{name}_net" if name in clashes else name) + match.group(3)

    for pattern in (r"^(\s*wire\s+)([A-Za-z_][\w$]*)(\s*;)", r"(\.\w+\(\s*)([A-Za-z_][\w$]*)(\s*\))",
                    r"^(\s*assign\s+)([A-Za-z_][\w$]*)(\s*=)", r"(=\s*)([A-Za-z_][\w$]*)(\s*;)"):
        text = re.sub(pattern, rename, text, flags=re.M)
    output.write_text(text)
    return sorted(clashes)


def note_renamed(names):
    if names:
        examples = ", ".join(names[:3]) + (", ..." if len(names) > 3 else "")
        print(f"note: {len(names)} nets renamed with _net in the copy, since instances have their names ({examples})")
