# Worst setup and hold endpoints by class, and the hold buffers of each class,
# from the timing sessions of scripts/margins.tcl

import argparse
import collections
import csv
import statistics
import sys

parser = argparse.ArgumentParser()
parser.add_argument("directory")
parser.add_argument("--record", help="runs/signoff.csv, for sign-off's recorded slacks")
parser.add_argument("--count", type=int, default=10)
arguments = parser.parse_args()
directory = arguments.directory


def fail(message):
    print(f"cannot run: {message}")
    sys.exit(2)


def read_table(name):
    path = f"{directory}/{name}"
    try:
        with open(path, newline="") as file:
            rows = list(csv.DictReader(file, delimiter="\t"))
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    if not rows:
        fail(f"{path} holds no rows")
    return rows


def plain(name):
    return name.replace("\\", "")


def unit(instance):
    parts = plain(instance).split(".")
    if len(parts) == 1:
        return "top level"
    if parts[0] == "block_path" and len(parts) > 2:
        return "block_path." + parts[1].split("[")[0]
    return parts[0].split("[")[0]


# Classes
# The pin that a path ends on decides first, then where it starts, so that a
# chain input that crosses the clocks still counts as a scan hop.
def path_class(row):
    end_pin = row["end"].rsplit("/", 1)[1] if "/" in row["end"] else ""
    if end_pin == "SI" or row["end_cell"].startswith("DLL") or row["end"].startswith("scan_out"):
        return "scan hops"
    if row["end_cell"].startswith("ICG"):
        return "clock-gate enables"
    if row["start_cell"].startswith("fakeram"):
        return "SRAM outputs"
    if row["end_cell"].startswith("fakeram"):
        return "SRAM inputs"
    if row["start_cell"] == "port":
        return f"port, {row['start'].split('[')[0]} in"
    if row["end_cell"] == "port":
        return f"port, {row['end'].split('[')[0]} out"
    if row["check"] == "max_delay" or row["start_clock"] != row["end_clock"]:
        return "clock crossings"
    return f"registers, {unit(row['end'].rsplit('/', 1)[0])}"


def number(text):
    return float(text) if text not in ("", "-") else None


def timing(name):
    rows = read_table(f"{name}.endpoints.tsv")
    for row in rows:
        try:
            row["slack"] = float(row["slack_ps"])
        except ValueError:
            fail(f"{name}: unparsed slack {row['slack_ps']!r}")
        row["class"] = path_class(row)
        for end in ("start", "end"):
            early = number(row[f"{end}_early_ps"])
            late = number(row[f"{end}_late_ps"])
            row[f"{end}_early"] = early
            row[f"{end}_late"] = late
            row[f"{end}_middle"] = None if early is None or late is None else (early + late) / 2
    every = sorted((row for row in rows if row["paths"] == "all"), key=lambda row: row["slack"])
    if not every:
        fail(f"{name}: no worst path of an endpoint")
    return every, rows


def means(name):
    return {row["clock"]: float(row["mean_ps"]) for row in read_table(f"{name}.clocks.tsv")}


setup, setup_paths = timing("func_SS_setup")
hold, hold_paths = timing("func_FF_hold")
shift, _ = timing("shift_FF_hold")

recorded = {}
if arguments.record:
    with open(arguments.record, newline="") as file:
        for row in csv.DictReader(file):
            recorded[row["figure"]] = float(row["value"]) * 1000.0

# Hold buffers
# Each buffer goes to the class of the endpoint with the least hold slack
# among those that it feeds, since that endpoint needs its delay most.
hold_row = {plain(row["end"]): row for row in hold}
stages = {row["buffer"]: row["stage"] for row in read_table("hold_buffer_stages.tsv")}
buffers = read_table("func_FF_hold.hold_buffers.tsv")
stage_names = ["cts", "groute", "eco"]
if not set(stages.values()) <= set(stage_names):
    fail(f"hold buffers of an unknown stage: {sorted(set(stages.values()) - set(stage_names))}")
buffer_counts = collections.defaultdict(collections.Counter)
buffer_endpoint = {}
mixed = 0
for row in buffers:
    if row["buffer"] not in stages:
        fail(f"hold buffer {row['buffer']} has no stage")
    classes = set()
    critical = None
    for pin in map(plain, row["endpoints"].split()):
        if pin in hold_row:
            classes.add(hold_row[pin]["class"])
            if critical is None or hold_row[pin]["slack"] < critical["slack"]:
                critical = hold_row[pin]
        else:
            classes.add(f"untimed {pin.rsplit('/', 1)[-1]} pins")
    if len(classes) > 1:
        mixed += 1
    if critical is not None:
        name = critical["class"]
        buffer_endpoint[row["buffer"]] = critical
    elif classes == {"untimed SE pins"}:
        name = "scan enables (no hold check)"
    elif classes:
        name = sorted(classes)[0]
    else:
        name = "feeding no endpoint"
    buffer_counts[name][stages[row["buffer"]]] += 1

# Report
lines = []
out = lines.append
out("Timing margins of the final database by class of endpoint")
out("")
out("func at SS (setup) and FF (hold), one corner a session, propagated clocks, parasitics")
out("of the final SPEF read before and after the SDC")
out("")


def compare(side, rows):
    line = f"worst {side} in func: {rows[0]['slack']:+.2f} ps at {rows[0]['end']}"
    key = f"{side}_slack_ns"
    if key in recorded:
        line += f"; sign-off recorded {recorded[key]:+.2f} ps, difference {rows[0]['slack'] - recorded[key]:+.2f} ps"
    out(line)


compare("setup", setup)
compare("hold", hold)
out("")


def worst_table(title, rows):
    out(title)
    out(f"  {'slack ps':>8}  {'class':<36}  endpoint (startpoint)")
    for row in rows[: arguments.count]:
        out(f"  {row['slack']:8.2f}  {row['class']:<36}  {row['end']} ({row['start']})")
    out("")


worst_table(f"{arguments.count} worst setup endpoints, func at SS", setup)
worst_table(f"{arguments.count} worst hold endpoints, func at FF", hold)

# Classes
count = collections.Counter(row["class"] for row in setup)
worst_setup = {}
worst_hold = {}
for rows, worst in ((setup_paths, worst_setup), (hold_paths, worst_hold)):
    for row in rows:
        if row["class"] not in worst or row["slack"] < worst[row["class"]]:
            worst[row["class"]] = row["slack"]
classes = sorted(set(worst_setup) | set(worst_hold) | set(buffer_counts),
                 key=lambda name: (not name.startswith("port"), name))

out("Classes: endpoints whose worst setup path is of the class, the worst setup at SS and")
out("hold at FF of any path of the class, and its hold buffers by the stage that made them")
out(f"  {'class':<40} {'endpoints':>9} {'setup ps':>9} {'hold ps':>8} " +
    " ".join(f"{stage:>6}" for stage in stage_names) + f" {'buffers':>7}")
totals = collections.Counter()


def cell(table, name):
    return f"{table[name]:.1f}" if name in table else "-"


for name in classes:
    stage_counts = buffer_counts.get(name, collections.Counter())
    totals.update(stage_counts)
    out(f"  {name:<40} {count[name]:>9} {cell(worst_setup, name):>9} {cell(worst_hold, name):>8} " +
        " ".join(f"{stage_counts[stage]:>6}" for stage in stage_names) + f" {sum(stage_counts.values()):>7}")
out(f"  {'all':<40} {len(setup):>9} {setup[0]['slack']:>9.1f} {hold[0]['slack']:>8.1f} " +
    " ".join(f"{totals[stage]:>6}" for stage in stage_names) + f" {sum(totals.values()):>7}")
out(f"  {mixed} of {len(buffers)} hold buffers feed endpoints of more than one class")
out("")

# Port registers
# A port's budget counts from the mean clock arrival, taken midway between
# early and late, so a port register clocked after the mean takes hold
# margin from its input, and one clocked before it takes setup margin.
out("Port registers against the mean clock arrival: the clock at the register, midway between")
out("early and late, less the mean; median and range, with the worst slack of the class")
out(f"  {'class':<24} {'corner':<6} {'mean ps':>7} {'registers':>9} {'median ps':>9} {'range ps':>15} {'slack ps':>8}")
for corner, rows, clock_means in (("SS", setup_paths, means("func_SS_setup")), ("FF", hold_paths, means("func_FF_hold"))):
    groups = collections.defaultdict(dict)
    for row in rows:
        if not row["class"].startswith("port"):
            continue
        end = "end" if row["class"].endswith(" in") else "start"
        clock = row[f"{end}_clock"]
        if row[f"{end}_middle"] is None or clock not in clock_means:
            continue
        groups[row["class"]][row[end]] = (row[f"{end}_middle"] - clock_means[clock], clock_means[clock])
    for name in sorted(groups):
        offsets = [offset for offset, _ in groups[name].values()]
        mean = next(iter(groups[name].values()))[1]
        worst = (worst_setup if corner == "SS" else worst_hold).get(name)
        out(f"  {name:<24} {corner:<6} {mean:>7.1f} {len(offsets):>9} {statistics.median(offsets):>9.1f} "
            f"{min(offsets):>7.1f} to {max(offsets):>5.1f} {'-' if worst is None else f'{worst:.1f}':>8}")
out("")

# Register pairs
# A path between flops behind different clock gates sees the skew between
# the two gated branches: the clock at the capturing flop less that at the
# launching one, midway between early and late, and as hold takes it, late
# capture less early launch, before the credit for their common path.
pairs = [row for row in hold if (row["class"] == "scan hops" or row["class"].startswith("registers"))
         and row["start_middle"] is not None and row["end_middle"] is not None]
if not pairs:
    fail("no register pair with clock arrivals at both ends")
buffered = collections.Counter(id(row) for row in buffer_endpoint.values())
out("Register pairs at FF by the clock gates of the launching and capturing flop: endpoints,")
out("those with hold buffers and their buffers, median skew midway and late less early, worst hold")
out(f"  {'class':<20} {'gates':<10} {'endpoints':>9} {'buffered':>8} {'buffers':>7} {'midway ps':>9} "
    f"{'late-early ps':>13} {'hold ps':>8}")
for kind in ("scan hops", "registers"):
    for label, same in (("same", True), ("different", False)):
        group = [row for row in pairs if row["class"].startswith(kind)
                 and (plain(row["start_gate"]) == plain(row["end_gate"])) == same]
        if not group:
            out(f"  {kind:<20} {label:<10} {0:>9}")
            continue
        middle = statistics.median(row["end_middle"] - row["start_middle"] for row in group)
        timed = statistics.median(row["end_late"] - row["start_early"] for row in group)
        out(f"  {kind:<20} {label:<10} {len(group):>9} {sum(1 for row in group if buffered[id(row)]):>8} "
            f"{sum(buffered[id(row)] for row in group):>7} {middle:>9.1f} {timed:>13.1f} "
            f"{min(row['slack'] for row in group):>8.2f}")
out("")

# Shift
out(f"shift at FF: worst hold {shift[0]['slack']:+.2f} ps ({shift[0]['class']}) at {shift[0]['end']},")
out(f"  over {len(shift)} endpoints with a timed hold path, against {len(hold)} in func. With the kit's")
out("  Liberty OpenSTA passes no clock through a clock gate whose test enable is held at 1, so")
out("  the gated registers are not timed in this session.")

sys.stdout.write("\n".join(lines) + "\n")
