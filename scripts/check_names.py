"""Distinct names in the hand-off netlist: no two ports, nets or instances that read as one name once unescaped."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

IDENTIFIER = r"(\\\S+\s|[A-Za-z_][\w$]*)"
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?" + IDENTIFIER + r"\s*;", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+" + IDENTIFIER + r"\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def plain(name):
    """The name as a tool that drops Verilog's escape reads it."""
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    arguments = parser.parse_args()
    if not arguments.netlist.is_file():
        print(f"cannot run: {arguments.netlist} does not exist")
        sys.exit(2)
    text = arguments.netlist.read_text()
    modules = re.findall(r"^\s*module\s", text, re.M)
    if len(modules) != 1:
        print(f"cannot run: {arguments.netlist} holds {len(modules)} modules, not one flat one")
        sys.exit(2)

    # Each bit of a bus is a name of its own. A port and a wire of the same
    # spelling are one signal, and so are an escaped name and the plain
    # identifier that it spells.
    found = defaultdict(set)
    for kind, most, least, name in DECLARATION.findall(text):
        spelling = plain(name) if re.fullmatch(r"[A-Za-z_][\w$]*", plain(name)) else name.strip()
        if most:
            low, high = sorted((int(most), int(least)))
            for bit in range(low, high + 1):
                found[f"{plain(name)}[{bit}]"].add(("signal", spelling, bit))
        else:
            found[plain(name)].add(("signal", spelling, None))
    instances = 0
    for cell, name in INSTANCE.findall(text):
        if cell in KEYWORDS:
            continue
        instances += 1
        found[plain(name)].add(("instance", name.strip(), instances))
    collisions = [(key, sorted(f"{kind} {spelling}" + (f" bit {bit}" if kind == "signal" and bit is not None else "")
                               for kind, spelling, bit in objects))
                  for key, objects in sorted(found.items()) if len(objects) > 1]

    print(f"netlist: {arguments.netlist}")
    print("rule: every port, net and instance keeps its own name once Verilog's escapes are dropped")
    print(f"  {len(found)} names, {instances} instances")
    for key, spellings in collisions[:20]:
        print(f"  {key}: {', '.join(spellings)}")
    print(f"name_collisions {len(collisions)}")
    if collisions:
        print("FAIL")
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
