"""Scan shift simulation through every chain of a gate netlist, in Icarus."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist_tools import legal_copy, note_renamed, read  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests/checks/fbc_scan_tb.sv"
SRAM_MODEL = ROOT / "sim/fakeram7_64x256.sv"
CHAINS = 16


def cannot_run(message):
    print(f"cannot run: {message}")
    sys.exit(2)


def outputs_of(models):
    """{cell: its output pins} from the cell models."""
    outputs = {}
    for name, body in re.findall(r"^module\s+(\w+)\s*\(.*?\);(.*?)^endmodule", models.read_text(), re.M | re.S):
        outputs[name] = set(re.findall(r"^\s*output\s+(\w+)\s*;", body, re.M))
    return outputs


def trace(chain, netlist, drivers):
    """(flops, inversions, latches) from scan_out[chain] back to scan_in[chain]."""
    net = f"scan_out[{chain}]"
    flops = inversions = latches = 0
    for _ in range(1_000_000):
        if net == f"scan_in[{chain}]":
            return flops, inversions, latches
        if net in drivers:
            cell, name, pin, pins = drivers[net]
            if cell.startswith("SDF"):
                flops += 1
                inversions += pin == "QN"
                net = pins.get("SI")
            elif cell.startswith("DLL") or cell.startswith("DHL"):
                latches += 1
                net = pins.get("D")
            elif cell.startswith(("BUF", "HB")):
                net = pins.get("A")
            elif cell.startswith(("INV", "CKINV")):
                inversions += 1
                net = pins.get("A")
            else:
                raise ValueError(f"chain {chain} reaches {name} ({cell}) pin {pin}")
        elif net in netlist.assigns:
            net = netlist.assigns[net]
        else:
            raise ValueError(f"chain {chain}: net {net} has no driver after {flops} flops")
        if net is None:
            raise ValueError(f"chain {chain}: an open scan input after {flops} flops")
    raise ValueError(f"chain {chain} loops")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path, help="working folder")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--top", default="fbc")
    arguments = parser.parse_args()
    folder = arguments.folder.resolve()
    folder.mkdir(parents=True, exist_ok=True)
    if not arguments.netlist.is_file():
        cannot_run(f"{arguments.netlist} does not exist")
    print(f"design: netlist {arguments.netlist}")

    netlist_file = folder / "netlist.v"
    note_renamed(legal_copy(arguments.netlist, netlist_file))
    models = folder / "cells.v"
    result = subprocess.run([sys.executable, str(ROOT / "scripts/liberty_models.py"), str(netlist_file), str(models),
                             "--modeled", "fakeram7_64x256"], capture_output=True, text=True)
    if result.returncode != 0:
        cannot_run(result.stderr.strip() or result.stdout.strip())

    netlist = read(netlist_file.read_text())
    outputs = outputs_of(models)
    drivers = {}
    for cell, name, pins in netlist.instances:
        for pin, net in pins.items():
            if pin in outputs.get(cell, ()):
                drivers[net] = (cell, name, pin, pins)
    scan_flops = sum(1 for cell, _, _ in netlist.instances if cell.startswith("SDF"))

    chains = []
    for chain in range(CHAINS):
        try:
            chains.append(trace(chain, netlist, drivers))
        except ValueError as error:
            cannot_run(str(error))
    chained = sum(flops for flops, _, _ in chains)
    print(f"chains traced from scan_out back to scan_in: {chained} of the netlist's {scan_flops} scan flops")

    program = folder / "scan.vvp"
    command = ["iverilog", "-g2012", "-o", str(program), "-s", "fbc_scan_tb", f"-DDUT={arguments.top}",
               str(BENCH), str(netlist_file), str(models), str(SRAM_MODEL)]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    if result.returncode != 0:
        cannot_run(f"the bench does not build: {result.stderr.strip()[:600]}")
    plusargs = []
    for chain, (flops, inversions, _) in enumerate(chains):
        plusargs += [f"+length{chain}={flops}", f"+inversions{chain}={inversions}"]
    run = subprocess.run(["vvp", "-n", str(program), *plusargs], capture_output=True, text=True, cwd=ROOT, timeout=3600)
    (folder / "run.log").write_text(run.stdout + run.stderr)
    results = {int(chain): (int(compared), int(mismatches)) for chain, compared, mismatches in
               re.findall(r"^RESULT chain (\d+) length \d+ compared (\d+) mismatches (\d+)$", run.stdout, re.M)}
    if run.returncode != 0 or sorted(results) != list(range(CHAINS)):
        cannot_run(f"the run ended without a result for every chain; see {folder / 'run.log'}")

    for line in run.stdout.splitlines():
        if line.startswith("chain "):
            print(f"  {line}")
    print("shift: scan_en 1, resets held inactive, clk and cfg_clk in phase at 100 MHz; a random pattern")
    print("into every scan_in, compared bit by bit on scan_out after the chain's length")
    passing = 0
    for chain, (flops, inversions, latches) in enumerate(chains):
        compared, mismatches = results[chain]
        passing += mismatches == 0 and compared > 0
        print(f"  chain {chain:2d}: {flops:5d} flops, {latches} lockup latches, {inversions} inversions, "
              f"{mismatches} of {compared} bits wrong")
    print(f"chains_shifting {passing} of {CHAINS}, limit {CHAINS}")
    if passing < CHAINS:
        print("FAIL")
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
