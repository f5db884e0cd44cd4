"""Routed clock wire length and extracted capacitance per micron, by routing rule, from a DEF and its SPEF."""

import argparse
import collections
import re
import sys


def clock_nets(definition):
    nets = {}
    inside = False
    lines = []
    with open(definition) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END NETS"):
                break
            lines.append(line)
            if not line.strip().endswith(";"):
                continue
            text = "".join(lines)
            lines = []
            if "USE CLOCK" not in text:
                continue
            name = re.match(r"\s*-\s+(\S+)", text).group(1).replace("\\", "")
            rule = re.search(r"NONDEFAULTRULE (\S+)", text)
            length = 0.0
            for segment in re.split(r"\b(?:ROUTED|NEW)\s+", text)[1:]:
                segment = re.sub(r"RECT \([^)]*\)", "", segment)
                previous = None
                for x, y in re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", segment):
                    x = previous[0] if x == "*" else int(x)
                    y = previous[1] if y == "*" else int(y)
                    if previous is not None:
                        length += (abs(x - previous[0]) + abs(y - previous[1])) / 1000.0
                    previous = (x, y)
            nets[name] = (rule is not None, length)
    if not nets:
        sys.exit(f"cannot run: no clock net in {definition}")
    return nets


def net_capacitances(parasitics):
    names = {}
    capacitances = {}
    with open(parasitics) as handle:
        for line in handle:
            if line.startswith("*C_UNIT") and line.split()[1:3] != ["1", "PF"]:
                sys.exit(f"cannot run: capacitance unit {line.strip()}")
            if line.startswith("*D_NET"):
                _, net, value = line.split()[:3]
                capacitances[names.get(net, net).replace("\\", "")] = float(value) * 1000.0
            elif re.match(r"\*\d+ ", line) and not capacitances:
                key, name = line.split()[:2]
                names[key] = name
    return capacitances


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("definition")
    parser.add_argument("parasitics")
    arguments = parser.parse_args()
    nets = clock_nets(arguments.definition)
    capacitances = net_capacitances(arguments.parasitics)
    totals = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for name, (non_default, length) in nets.items():
        if name not in capacitances:
            sys.exit(f"cannot run: clock net {name} has no parasitics")
        if length == 0.0:
            continue
        total = totals["non-default rule" if non_default else "default rule"]
        total[0] += 1
        total[1] += length
        total[2] += capacitances[name]
    print(f"{'rule':18s} {'nets':>6s} {'length um':>10s} {'wire fF':>9s} {'fF/um':>7s}")
    for rule, (count, length, capacitance) in sorted(totals.items()):
        print(f"{rule:18s} {count:6d} {length:10.1f} {capacitance:9.1f} {capacitance / length:7.3f}")


if __name__ == "__main__":
    main()
