"""Four-state Icarus run from an all-unknown start: no control output may be unknown once the resets have acted."""

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist_tools import legal_copy, note_renamed  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests/checks/fbc_four_state_tb.sv"
CELL_MODELS = ROOT / "sim/asap7_cells.sv"
SRAM_MODEL = ROOT / "sim/fakeram7_64x256.sv"
SEQUENTIAL_LIBERTY = "platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib"
CONTROLS = ("pix_ready", "out_valid", "out_last", "cfg_ack")

# Icarus 13 rejects automatic variables declared in the loops of an
# always_comb, and no option lifts that. Deleting the keyword would change the
# meaning (a static variable's initializer runs once), so the smallest unit
# that holds every such file is elaborated by the synthesis front end and read
# as plain Verilog; every other file is read as written.
TRANSLATED_TOP = "fbc_block_path"


def cannot_run(message):
    print(f"cannot run: {message}")
    sys.exit(2)


def compile_bench(output, sources, top, defines=()):
    command = ["iverilog", "-g2012", "-o", str(output), "-s", "fbc_four_state_tb", f"-DDUT={top}",
               *(f"-D{define}" for define in defines), str(BENCH), *map(str, sources)]
    return subprocess.run(command, capture_output=True, text=True, cwd=ROOT)


def rejected_files(result):
    files = {}
    for line in result.stderr.splitlines():
        found = re.match(r"(\S+?):(\d+): (sorry|error):", line)
        if found:
            files.setdefault(found.group(1), []).append(line.strip())
    return files


def translate(files, output):
    liberty = Path(os.environ["FLOW_HOME"]) / SEQUENTIAL_LIBERTY
    script = (f"read_liberty -lib {liberty}; read_slang --ignore-assertions --top {TRANSLATED_TOP} {' '.join(files)}; "
              f"hierarchy -top {TRANSLATED_TOP}; proc; write_verilog -noattr {output}")
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True, cwd=ROOT,
                            env=os.environ | {"TMPDIR": "/tmp"})
    if result.returncode != 0:
        cannot_run(f"yosys could not elaborate {TRANSLATED_TOP}: {result.stderr.strip()[-300:]}")


def rtl_sources(folder):
    files = json.loads((ROOT / "design.json").read_text())["files"]
    sources = files + [str(CELL_MODELS), str(SRAM_MODEL)]
    result = compile_bench(folder / "rtl.vvp", sources, "fbc")
    rejected = {name: lines for name, lines in rejected_files(result).items() if name in files}
    if result.returncode == 0:
        print("Icarus reads the RTL as written")
        return sources
    print("Icarus 13 rejects:")
    for name, lines in rejected.items():
        for line in lines[:2]:
            print(f"  {line}")
        if len(lines) > 2:
            print(f"  ... {len(lines)} lines in {name}")
    translated = folder / f"{TRANSLATED_TOP}.v"
    translate(files, translated)
    kept = [name for name in files if name not in rejected]
    print(f"workaround: {TRANSLATED_TOP}, which holds those files, elaborated by yosys read_slang and proc; "
          f"the other {len(kept)} files read as written")
    return kept + [str(translated), str(CELL_MODELS), str(SRAM_MODEL)]


def netlist_sources(netlist, folder):
    copy = folder / "netlist.v"
    note_renamed(legal_copy(netlist, copy))
    netlist = copy
    models = folder / "cells.v"
    result = subprocess.run([sys.executable, str(ROOT / "scripts/liberty_models.py"), str(netlist), str(models),
                             "--modeled", "fakeram7_64x256"], capture_output=True, text=True)
    if result.returncode != 0:
        cannot_run(result.stderr.strip() or result.stdout.strip())
    print(f"cells modeled from their Liberty functions: {models}")
    return [str(netlist), str(models), str(SRAM_MODEL)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path, help="working folder")
    parser.add_argument("--netlist", type=Path, help="a gate netlist instead of the RTL")
    parser.add_argument("--sources", nargs="+", help="other sources of the design, with --top")
    parser.add_argument("--top", default="fbc")
    arguments = parser.parse_args()
    arguments.folder.mkdir(parents=True, exist_ok=True)

    if arguments.netlist:
        if not arguments.netlist.is_file():
            cannot_run(f"{arguments.netlist} does not exist")
        print(f"design: netlist {arguments.netlist}")
        sources = netlist_sources(arguments.netlist.resolve(), arguments.folder.resolve())
    elif arguments.sources:
        print(f"design: {' '.join(arguments.sources)}")
        sources = arguments.sources
    else:
        print("design: RTL of design.json")
        sources = rtl_sources(arguments.folder.resolve())

    program = arguments.folder.resolve() / "bench.vvp"
    result = compile_bench(program, sources, arguments.top)
    if result.returncode != 0:
        cannot_run(f"the bench does not build: {result.stderr.strip()[:600]}")
    run = subprocess.run(["vvp", "-n", str(program)], capture_output=True, text=True, cwd=ROOT, timeout=3600)
    (arguments.folder / "run.log").write_text(run.stdout + run.stderr)
    results = dict((name, int(count)) for name, count in re.findall(r"^RESULT (.+?) (\d+)$", run.stdout, re.M))
    wanted = [f"unknown {name}" for name in CONTROLS] + ["high_in_reset", "beats"]
    if run.returncode != 0 or any(name not in results for name in wanted):
        cannot_run(f"the run ended without its results; see {arguments.folder / 'run.log'}")

    for line in run.stdout.splitlines():
        if not line.startswith(("RESULT", "VCD")):
            print(f"  {line}")
    unknown = sum(results[f"unknown {name}"] for name in CONTROLS)
    print("judged: pix_ready, out_valid and out_last at every falling clk edge, cfg_ack at every falling")
    print("cfg_clk edge, bit by bit, from the first resets' release to the end; the handshake outputs")
    print("low while their reset is asserted, with the clocks running and with them stopped")
    for name in CONTROLS:
        print(f"  unknown {name:10} {results[f'unknown {name}']:6d} samples")
    print(f"unknown_control_samples {unknown}, limit 0")
    print(f"handshake_high_in_reset {results['high_in_reset']}, limit 0")
    if unknown or results["high_in_reset"]:
        print("FAIL")
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
