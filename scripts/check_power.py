"""Standard-cell power of the idle and quarter-load runs against the full-load run, at TT on the routed design."""

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist_tools import legal_copy, note_renamed  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
SRAM_MODEL = ROOT / "sim/fakeram7_64x256.sv"

# Bench run, the FIGURE names that bound its window, and its input rate in
# cycles a beat where the run fixes one
RUNS = {
    "workload": ("load_start_ns", "load_end_ns", None),
    "quarter": ("load_start_ns", "load_end_ns", 8),
    "quarter_input": ("load_start_ns", "load_end_ns", 4),
    "idle": ("idle_start_ns", "idle_end_ns", None),
}

# The specification defines quarter load as one input beat in four, so that
# run is held to the quarter-load limit. The run at one beat in eight, a
# quarter of full load at 8 lanes, is held to the same limit.
LIMITS = {
    "idle": (0.15, "idle"),
    "quarter": (0.40, "quarter load, one beat in eight (a quarter of full load at 8 lanes)"),
    "quarter_input": (0.40, "quarter load, one input beat in four (specification)"),
}
VERILATOR = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN", "-o", "sim"]


def cannot_run(message):
    print(f"cannot run: {message}")
    sys.exit(2)


def run(command, log, **options):
    with open(log, "w") as file:
        return subprocess.run(command, stdout=file, stderr=subprocess.STDOUT, cwd=ROOT, **options).returncode


def build(folder, netlist, models, threads):
    """The bench around the netlist, recording its inputs, and the replay that writes SAIF."""
    design = [str(netlist), str(models), str(SRAM_MODEL)]
    # The bench reads the package's LANES.
    bench = VERILATOR + ["-j", str(threads), "--top-module", "fbc_tb", "--Mdir", str(folder / "bench"),
                         "rtl/fbc_pkg.sv", "tb/fbc_tb.sv", *design, "tests/checks/power_capture.sv"]
    replay = VERILATOR + ["-j", str(threads), "--trace-saif", "--trace-underscore", "--top-module", "fbc_replay_tb",
                          "--Mdir", str(folder / "replay"), "tests/checks/fbc_replay_tb.sv", *design]
    with ThreadPoolExecutor(2) as pool:
        results = list(pool.map(lambda job: run(job[0], job[1]),
                                [(bench, folder / "bench.log"), (replay, folder / "replay.log")]))
    for name, result in zip(("bench", "replay"), results):
        if result != 0:
            cannot_run(f"the {name} does not build; see {folder / (name + '.log')}")
    return folder / "bench/sim", folder / "replay/sim"


def windowed(saif, output, start_ns, end_ns):
    """The SAIF with the window's own duration.

    The simulator counts transitions from the start of the dump but times
    each net from zero, as low, so T1 is the window's and DURATION and T0
    are not; both are set from the window here.
    """
    text = saif.read_text()
    scale = re.search(r"\(TIMESCALE\s+(\d+)\s*(ps|ns|fs)\)", text)
    if not scale:
        cannot_run(f"{saif} has no TIMESCALE")
    per_ns = {"fs": 1e6, "ps": 1e3, "ns": 1.0}[scale.group(2)] / int(scale.group(1))
    duration = round((end_ns - start_ns) * per_ns)
    text = re.sub(r"\(DURATION\s+\d+\)", f"(DURATION {duration})", text, count=1)
    text = re.sub(r"\(T0 \d+\) \(T1 (\d+)\)", lambda match: f"(T0 {duration - int(match.group(1))}) (T1 {match.group(1)})",
                  text)
    output.write_text(text)


def simulate(folder, bench, replay, name):
    capture = folder / f"{name}.capture"
    log = folder / f"{name}.bench.log"
    run([str(bench), f"+test={name}", f"+power_capture={capture}"], log, timeout=3600)
    text = log.read_text()
    if "BENCH PASS" not in text or "BENCH FAIL" in text:
        cannot_run(f"the {name} run fails on the netlist; see {log}")
    figures = dict(re.findall(r"^FIGURE (\w+) ([-\d.]+)$", text, re.M))
    start_name, end_name, interval = RUNS[name]
    if start_name not in figures or end_name not in figures:
        cannot_run(f"the {name} run prints no FIGURE {start_name} and {end_name}")
    if interval is not None:
        rate = re.search(r"^input ([\d.]+) cycles a beat$", text, re.M)
        if not rate or float(rate.group(1)) != interval:
            cannot_run(f"the {name} run should offer one beat in {interval} cycles but prints "
                       f"{rate.group(0) if rate else 'no input rate'}")
    start, end = float(figures[start_name]), float(figures[end_name])
    if end <= start:
        cannot_run(f"the {name} window {start} to {end} ns is empty")

    raw = folder / f"{name}.raw.saif"
    log = folder / f"{name}.replay.log"
    run([str(replay), f"+power_capture={capture}", f"+power_saif={raw}", f"+power_from_ns={start}",
         f"+power_to_ns={end}"], log, timeout=3600)
    text = log.read_text()
    found = re.search(r"^REPLAY compared (\d+) mismatches (\d+)$", text, re.M)
    if "REPLAY PASS" not in text or not found or int(found.group(2)) != 0 or int(found.group(1)) == 0:
        cannot_run(f"the replay of {name} does not repeat the bench run; see {log}")
    saif = folder / f"{name}.saif"
    windowed(raw, saif, start, end)
    raw.unlink()
    capture.unlink()
    print(f"  {name:13} window {start:8.1f} to {end:8.1f} ns, replay matched the bench at {found.group(1)} edges")
    return saif


def report_power(folder, design, sdc, spef, saifs, scope, top, threads):
    environment = os.environ | {"CHECK_DESIGN": str(design), "CHECK_SDC": str(sdc), "CHECK_SPEF": str(spef or ""),
                                "CHECK_SCOPE": scope, "DESIGN": top,
                                "CHECK_SAIFS": " ".join(f"{name} {path}" for name, path in saifs.items())}
    log = folder / "power.log"
    result = subprocess.run(["openroad", "-threads", str(threads), "-no_init", "-no_splash", "-exit",
                             str(ROOT / "scripts/power_report.tcl")], capture_output=True, text=True, cwd=ROOT,
                            env=environment)
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        cannot_run(f"the power report fails; see {log}")
    parasitics = re.search(r"^parasitics: (.*)$", result.stdout, re.M)
    powers = {}
    for name, section in re.findall(r"^RUN (\w+)\n(.*?)(?=^RUN |\Z)", result.stdout, re.M | re.S):
        annotated = re.search(r"^saif\s+(\d+)", section, re.M)
        unannotated = re.search(r"^unannotated\s+(\d+)", section, re.M)
        rows = {row: [float(value) for value in values.split()[:4]]
                for row, values in re.findall(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(.*)$", section, re.M)}
        if not annotated or not unannotated or set(rows) != {"Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"}:
            cannot_run(f"the power report of {name} cannot be read; see {log}")
        share = int(annotated.group(1)) / (int(annotated.group(1)) + int(unannotated.group(1)))
        if share < 0.95:
            cannot_run(f"the {name} activity covers {100 * share:.1f}% of the pins, under 95%")
        powers[name] = {row: values[3] for row, values in rows.items()} | {"annotated": share}
    if set(powers) != set(saifs):
        cannot_run(f"the power report lacks runs; see {log}")
    return powers, parasitics.group(1) if parasitics else "unknown"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path, help="working folder")
    parser.add_argument("design", type=Path, help="the routed database, or a netlist with --saif")
    parser.add_argument("--netlist", type=Path, help="the design's netlist, simulated for the activity")
    parser.add_argument("--spef", type=Path)
    parser.add_argument("--sdc", type=Path, default=ROOT / "constraints/func.sdc")
    parser.add_argument("--saif", nargs=4, metavar=("WORKLOAD", "QUARTER", "QUARTER_INPUT", "IDLE"), type=Path,
                        help="activity files instead of simulating the netlist")
    parser.add_argument("--scope", default="fbc_replay_tb/dut")
    parser.add_argument("--top", default="fbc")
    parser.add_argument("--threads", type=int, default=2, help="for the two builds together, and for the power report")
    arguments = parser.parse_args()
    folder = arguments.folder.resolve()
    folder.mkdir(parents=True, exist_ok=True)
    for path in (arguments.design, arguments.netlist, arguments.spef, *(arguments.saif or ())):
        if path is not None and not path.is_file():
            cannot_run(f"{path} does not exist")
    print(f"design: {arguments.design}")

    if arguments.saif:
        saifs = dict(zip(RUNS, (path.resolve() for path in arguments.saif)))
        print("activity: given SAIF files")
    else:
        if arguments.netlist is None:
            cannot_run("no netlist to simulate")
        netlist = folder / "netlist.v"
        note_renamed(legal_copy(arguments.netlist, netlist))
        models = folder / "cells.v"
        result = subprocess.run([sys.executable, str(ROOT / "scripts/liberty_models.py"), str(netlist), str(models),
                                 "--modeled", "fakeram7_64x256"], capture_output=True, text=True)
        if result.returncode != 0:
            cannot_run(result.stderr.strip() or result.stdout.strip())
        print(f"activity: the bench's runs on {arguments.netlist}, cells from Liberty, without delays,")
        print("replayed for SAIF over each run's FIGURE window")
        bench, replay = build(folder, netlist, models, max(1, arguments.threads // 2))
        saifs = {name: simulate(folder, bench, replay, name) for name in RUNS}

    powers, parasitics = report_power(folder, arguments.design.resolve(), arguments.sdc.resolve(),
                                      arguments.spef.resolve() if arguments.spef else None, saifs, arguments.scope,
                                      arguments.top, arguments.threads)
    print(f"power at TT from OpenSTA, parasitics {parasitics}; standard cells are the total less the SRAM")
    print("macros (and pads); milliwatts:")
    print(f"  {'run':13} {'total':>9} {'macros':>9} {'cells':>9} {'clock':>9} {'pins annotated':>15}")
    cells = {}
    for name in RUNS:
        power = powers[name]
        cells[name] = power["Total"] - power["Macro"] - power["Pad"]
        print(f"  {name:13} {1e3 * power['Total']:9.3f} {1e3 * power['Macro']:9.3f} {1e3 * cells[name]:9.3f} "
              f"{1e3 * power['Clock']:9.3f} {100 * power['annotated']:14.1f}%")
    if cells["workload"] <= 0:
        cannot_run("the full-load run draws no standard-cell power")
    missed = []
    for name, (limit, label) in LIMITS.items():
        ratio = cells[name] / cells["workload"]
        verdict = "missed" if ratio > limit else "met"
        print(f"{name}_power_pct {100 * ratio:.1f} of full load, limit {100 * limit:.0f}, {verdict}: {label}")
        if ratio > limit:
            missed.append(f"{label} draws {100 * ratio:.1f}% of full load, over the limit of {100 * limit:.0f}%")
    if missed:
        for line in missed:
            print(f"missed: {line}")
        print("FAIL")
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
