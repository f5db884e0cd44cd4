"""Holds the floorplan, the placed design and the flow's settings to the plan's floorplan and scan targets."""

import re
import sys
from pathlib import Path

import odb

UTILIZATION = 0.54
UTILIZATION_TOLERANCE = 0.01
ASPECT = 2.0
SRAM_MASTER = "fakeram7_64x256"
CHANNEL_HALO_UM = 2.0
SOUTH_HALO_UM = 1.0
SRAM_GAP_UM = 0.96
ROW_MIN_UM = 14.0
CHAINS = 16
CHAIN_SPREAD = 2
CLOCK_CORNER_UM = 10.0
SIGNAL_TOP_LAYER = "M7"
SUPPLY_LAYERS = ("M8", "M9")
SUPPLY_PIN_LAYER = "M9"

# (set, row) to column and slot from the north: A0 B0 A1 B1 | A2 B2 A3 B3
SRAM_SLOTS = {
    (0, 0): ("west", 0), (1, 0): ("west", 1), (0, 1): ("west", 2), (1, 1): ("west", 3),
    (0, 2): ("east", 0), (1, 2): ("east", 1), (0, 3): ("east", 2), (1, 3): ("east", 3),
}

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    block = database.getChip().getBlock()
    return database, block


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def layer_number(name):
    return int(name[1:]) if re.fullmatch(r"M\d", name) else 0


def port_base(name):
    return re.sub(r"\\?\[\d+\\?\]$", "", name)


def is_sram(inst):
    return inst.getMaster().getName() == SRAM_MASTER


def is_tap(inst):
    return inst.getMaster().getType() in ("CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST")


def check_settings(root):
    setup = (root / "flow/setup.tcl").read_text()
    found = re.search(r"set_routing_layers\s+-signal\s+(M\d)-(M\d)", setup)
    if check(found, "flow/setup.tcl: no set_routing_layers -signal"):
        check(layer_number(found.group(2)) <= layer_number(SIGNAL_TOP_LAYER),
              f"flow/setup.tcl: signals route up to {found.group(2)}, above {SIGNAL_TOP_LAYER}")
    found = re.search(r"set_routing_layers.*-clock\s+(M\d)-(M\d)", setup)
    if check(found, "flow/setup.tcl: no set_routing_layers -clock"):
        check(layer_number(found.group(2)) <= layer_number(SIGNAL_TOP_LAYER),
              f"flow/setup.tcl: the clock routes up to {found.group(2)}, above {SIGNAL_TOP_LAYER}")

    floorplan = (root / "flow/floorplan.tcl").read_text()
    found = re.search(r"set utilization\s+([0-9.]+)", floorplan)
    if check(found, "flow/floorplan.tcl: no utilization setting"):
        check(abs(float(found.group(1)) - UTILIZATION) < 1e-9,
              f"flow/floorplan.tcl: utilization {found.group(1)}, target {UTILIZATION}")

    grid = (root / "flow/power_grid.tcl").read_text()
    found = re.search(r"define_pdn_grid\s+-name\s+core\s+-pins\s+(M\d)", grid)
    check(found and found.group(1) == SUPPLY_PIN_LAYER,
          f"flow/power_grid.tcl: supply pins not on {SUPPLY_PIN_LAYER}")
    for layer in SUPPLY_LAYERS:
        check(re.search(rf"add_pdn_stripe\s+-grid\s+core\s+-layer\s+{layer}\b", grid),
              f"flow/power_grid.tcl: no {layer} straps")


def check_floorplan(block):
    core = block.getCoreArea()
    width = microns(block, core.dx())
    height = microns(block, core.dy())
    check(abs(height / width - ASPECT) < 0.01,
          f"core {width:.2f} x {height:.2f} um is not 2:1 with the long edges west and east")

    used = 0
    for inst in block.getInsts():
        if is_tap(inst):
            continue
        master = inst.getMaster()
        used += master.getWidth() * master.getHeight()
    utilization = used / (core.dx() * core.dy())
    check(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
          f"floorplan utilization {100 * utilization:.1f}%, target {100 * UTILIZATION:.0f}%")
    print(f"floorplan: core {width:.2f} x {height:.2f} um, utilization {100 * utilization:.1f}%")

    for row in block.getRows():
        box = row.getBBox()
        check(microns(block, box.dx()) >= ROW_MIN_UM,
              f"row {row.getName()} is {microns(block, box.dx()):.2f} um long, under {ROW_MIN_UM} um")


def sram_columns(block):
    core = block.getCoreArea()
    columns = {"west": [], "east": []}
    for inst in block.getInsts():
        if not is_sram(inst):
            continue
        indices = re.findall(r"\d+", inst.getName())
        if not check(len(indices) >= 2, f"SRAM {inst.getName()}: no set and row in its name"):
            continue
        key = (int(indices[0]), int(indices[1]))
        if not check(key in SRAM_SLOTS, f"SRAM {inst.getName()}: set {key[0]} row {key[1]} has no slot"):
            continue
        side, slot = SRAM_SLOTS[key]
        box = inst.getBBox()
        name = inst.getName()
        check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"),
              f"SRAM {name}: placement status {inst.getPlacementStatus()}, not fixed")
        expected_top = core.yMax() - slot * (box.getDY() + round(SRAM_GAP_UM * block.getDbUnitsPerMicron()))
        check(box.yMax() == expected_top,
              f"SRAM {name}: top at {microns(block, box.yMax()):.3f} um, slot {slot} from the north "
              f"wants {microns(block, expected_top):.3f}")
        if side == "west":
            check(box.xMin() == core.xMin(), f"SRAM {name}: not flush with the west core edge")
            check(inst.getOrient() == "MY", f"SRAM {name}: orientation {inst.getOrient()}, west column wants MY")
        else:
            check(box.xMax() == core.xMax(), f"SRAM {name}: not flush with the east core edge")
            check(inst.getOrient() == "R0", f"SRAM {name}: orientation {inst.getOrient()}, east column wants R0")
        columns[side].append(inst)
    check(len(columns["west"]) == 4 and len(columns["east"]) == 4,
          f"SRAM columns hold {len(columns['west'])} west and {len(columns['east'])} east, four each wanted")
    return columns


def check_sram_pins(block, columns):
    tech = block.getDataBase().getTech()
    m4 = tech.findLayer("M4")
    tracks = set(block.findTrackGrid(m4).getGridY())
    for side, insts in columns.items():
        for inst in insts:
            box = inst.getBBox()
            off_edge = 0
            off_track = 0
            for iterm in inst.getITerms():
                if iterm.getSigType() in ("POWER", "GROUND"):
                    continue
                pin = iterm.getBBox()
                if side == "west" and pin.xMax() != box.xMax():
                    off_edge += 1
                if side == "east" and pin.xMin() != box.xMin():
                    off_edge += 1
                if (pin.yMin() + pin.yMax()) // 2 not in tracks:
                    off_track += 1
            check(off_edge == 0, f"SRAM {inst.getName()}: {off_edge} pins not on the channel edge")
            check(off_track == 0, f"SRAM {inst.getName()}: {off_track} pins off the M4 tracks")


def check_keepouts(block, columns):
    core = block.getCoreArea()
    halo_channel = round(CHANNEL_HALO_UM * block.getDbUnitsPerMicron())
    halo_south = round(SOUTH_HALO_UM * block.getDbUnitsPerMicron())
    keepouts = []
    for side, insts in columns.items():
        if not insts:
            continue
        x0 = min(inst.getBBox().xMin() for inst in insts)
        x1 = max(inst.getBBox().xMax() for inst in insts)
        y0 = min(inst.getBBox().yMin() for inst in insts)
        if side == "west":
            keepouts.append((core.xMin(), y0 - halo_south, x1 + halo_channel, core.yMax()))
        else:
            keepouts.append((x0 - halo_channel, y0 - halo_south, core.xMax(), core.yMax()))
    intruders = []
    for inst in block.getInsts():
        if is_sram(inst) or not inst.getPlacementStatus() in ("PLACED", "FIRM", "LOCKED"):
            continue
        box = inst.getBBox()
        for x0, y0, x1, y1 in keepouts:
            if box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0:
                intruders.append(inst.getName())
    check(not intruders, f"{len(intruders)} cells inside the SRAM keep-outs, e.g. {intruders[:3]}")
    for x0, y0, x1, y1 in keepouts:
        covered = any(b.getBBox().xMin() <= x0 and b.getBBox().xMax() >= x1 and
                      b.getBBox().yMin() <= y0 and b.getBBox().yMax() >= y1
                      for b in block.getBlockages())
        check(covered, f"no placement blockage covers the keep-out "
                       f"({microns(block, x0):.2f}, {microns(block, y0):.2f}) - "
                       f"({microns(block, x1):.2f}, {microns(block, y1):.2f})")


def supply_bands(block, layer_name, horizontal):
    bands = []
    for net_name in ("VDD", "VSS"):
        net = block.findNet(net_name)
        if net is None:
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia() or box.getTechLayer().getName() != layer_name:
                    continue
                bands.append((box.yMin(), box.yMax()) if horizontal else (box.xMin(), box.xMax()))
    return bands


def check_pins(block, columns):
    die = block.getDieArea()
    core = block.getCoreArea()
    west_top = core.yMax()
    west_bottom = min((inst.getBBox().yMin() for inst in columns["west"]), default=core.yMax())
    east_bottom = min((inst.getBBox().yMin() for inst in columns["east"]), default=core.yMax())
    m6_bands = supply_bands(block, "M6", True)
    rules = {
        "pix_valid": "west", "pix_ready": "west", "pix_data": "west",
        "out_valid": "east", "out_ready": "east", "out_data": "east", "out_last": "east",
        "clk": "south", "rst_n": "south", "cfg_clk": "south", "cfg_rst_n": "south",
        "cfg_req": "south", "cfg_ack": "south", "cfg_we": "south", "cfg_addr": "south",
        "cfg_wdata": "south", "cfg_rdata": "south", "scan_en": "south", "scan_in": "south",
        "scan_out": "south",
    }
    layers = {"west": "M6", "east": "M4", "south": "M5"}
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    check(box.getTechLayer().getName() == SUPPLY_PIN_LAYER,
                          f"supply pin {name} on {box.getTechLayer().getName()}, not {SUPPLY_PIN_LAYER}")
            continue
        base = port_base(name)
        if not check(base in rules, f"port {name} has no side in the plan"):
            continue
        side = rules[base]
        bpins = bterm.getBPins()
        if not check(len(bpins) == 1, f"port {name} has {len(bpins)} pins"):
            continue
        boxes = bpins[0].getBoxes()
        if not check(len(boxes) == 1, f"port {name} has {len(boxes)} shapes"):
            continue
        box = boxes[0]
        layer = box.getTechLayer().getName()
        check(layer == layers[side], f"port {name} on {layer}, the {side} edge wants {layers[side]}")
        check(layer_number(layer) <= layer_number(SIGNAL_TOP_LAYER), f"port {name} above {SIGNAL_TOP_LAYER}")
        if side == "west":
            check(box.xMin() == die.xMin(), f"port {name} is not on the west edge")
            check(west_bottom <= box.yMin() and box.yMax() <= west_top,
                  f"port {name} is not beside the west SRAM column")
            check(not any(box.yMin() < high and box.yMax() > low for low, high in m6_bands),
                  f"port {name} lies on an M6 strap")
        elif side == "east":
            check(box.xMax() == die.xMax(), f"port {name} is not on the east edge")
            check(box.yMax() <= east_bottom, f"port {name} is not on the southern part of the east edge")
        else:
            check(box.yMin() == die.yMin(), f"port {name} is not on the south edge")
        if base == "clk":
            check(microns(block, box.xMin() - core.xMin()) <= CLOCK_CORNER_UM,
                  f"clk is {microns(block, box.xMin() - core.xMin()):.1f} um from the south-west corner")


def check_supply(block):
    for net_name in ("VDD", "VSS"):
        net = block.findNet(net_name)
        if not check(net is not None and net.getSigType() in ("POWER", "GROUND"), f"no supply net {net_name}"):
            continue
        layers = {box.getTechLayer().getName() for swire in net.getSWires()
                  for box in swire.getWires() if not box.isVia()}
        for layer in SUPPLY_LAYERS:
            check(layer in layers, f"{net_name} has no straps on {layer}")
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer().getName() if not box.isVia() else "M1"
                check(layer_number(layer) <= layer_number(SIGNAL_TOP_LAYER),
                      f"signal net {net.getName()} has a shape on {layer}")


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def through_buffers(net, seen=None):
    """Loads of a net, looking through buffers that the repair added."""
    seen = seen if seen is not None else set()
    loads = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if re.match(r"(BUF|HB)", inst.getMaster().getName()) and inst.getName() not in seen:
            seen.add(inst.getName())
            output = inst.findITerm("Y")
            if output is not None and output.getNet() is not None:
                loads.extend(through_buffers(output.getNet(), seen))
            continue
        loads.append(iterm)
    for bterm in net.getBTerms():
        loads.append(bterm)
    return loads


def clock_source(iterm):
    net = iterm.getNet()
    while net is not None:
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        source = driver(net)
        if source is None:
            return net.getName()
        inst = source.getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif re.match(r"(BUF|INV|CKINV|HB)", master):
            net = inst.findITerm("A").getNet()
        else:
            return f"{inst.getName()}/{source.getMTerm().getName()}"
    return "unclocked"


def first_stage(inst, domains):
    net = inst.findITerm("D").getNet()
    while net is not None:
        source = driver(net)
        if source is None:
            return False
        upstream = source.getInst()
        if re.match(r"(BUF|HB)", upstream.getMaster().getName()):
            net = upstream.findITerm("A").getNet()
            continue
        return upstream.getName() in domains and domains[upstream.getName()] != domains[inst.getName()]
    return False


def check_chains(block):
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    domains = {inst.getName(): clock_source(inst.findITerm("CLK")) for inst in flops}
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if master.startswith("DFF") and not master.startswith("DFFASRHQN"):
            failures.append(f"flop {inst.getName()} ({master}) was not replaced by a scan flop")
        if master.startswith("DFFASRHQN"):
            for iterm in inst.getITerms():
                if iterm.isOutputSignal() and iterm.getNet() is not None:
                    for load in through_buffers(iterm.getNet()):
                        if isinstance(load, odb.dbITerm) and load.getMTerm().getName() == "SI":
                            failures.append(f"reset synchronizer {inst.getName()} feeds a chain")

    on_chain = set()
    lengths = []
    for chain in range(CHAINS):
        scan_in = [b for b in block.getBTerms() if port_base(b.getName()) == "scan_in" and
                   re.search(rf"\[{chain}\\?\]$", b.getName())]
        if not check(len(scan_in) == 1 and scan_in[0].getNet() is not None, f"chain {chain}: no scan_in[{chain}] net"):
            continue
        net = scan_in[0].getNet()
        count = 0
        previous = None
        ended = False
        while net is not None:
            steps = [load for load in through_buffers(net)
                     if isinstance(load, odb.dbBTerm) and port_base(load.getName()) == "scan_out"
                     or isinstance(load, odb.dbITerm) and (
                         load.getMTerm().getName() == "SI" or
                         load.getInst().getMaster().getName().startswith("DLL") and load.getMTerm().getName() == "D")]
            if not check(len(steps) == 1, f"chain {chain}: {len(steps)} successors after {count} flops"):
                break
            step = steps[0]
            if isinstance(step, odb.dbBTerm):
                check(re.search(rf"\[{chain}\\?\]$", step.getName()) is not None,
                      f"chain {chain} ends at {step.getName()}")
                ended = True
                break
            inst = step.getInst()
            if inst.getMaster().getName().startswith("DLL"):
                check(previous is not None, f"chain {chain}: starts with a lockup latch")
                if previous is not None:
                    check(clock_source(inst.findITerm("CLK")) == domains[previous.getName()],
                          f"chain {chain}: lockup {inst.getName()} not on the launching flop's clock")
                net = inst.findITerm("Q").getNet()
                continue
            if not check(inst.getName() not in on_chain, f"chain {chain}: {inst.getName()} is on a chain twice"):
                break
            if previous is not None and domains[previous.getName()] != domains[inst.getName()]:
                latch = driver(step.getNet())
                check(latch is not None and latch.getInst().getMaster().getName().startswith("DLL"),
                      f"chain {chain}: {previous.getName()} to {inst.getName()} changes clock without a lockup latch")
            on_chain.add(inst.getName())
            previous = inst
            count += 1
            net = inst.findITerm("QN").getNet()
        check(ended, f"chain {chain} does not reach scan_out[{chain}]")
        if previous is not None:
            check(not first_stage(previous, domains),
                  f"chain {chain} ends on the synchronizer first stage {previous.getName()}")
        lengths.append(count)
    check(len(lengths) == CHAINS, f"{len(lengths)} chains traced, {CHAINS} wanted")
    missing = len(flops) - len(on_chain)
    check(missing == 0, f"{missing} scan flops on no chain")
    if lengths:
        check(max(lengths) - min(lengths) <= CHAIN_SPREAD,
              f"chains hold {min(lengths)} to {max(lengths)} flops, more than {CHAIN_SPREAD} apart")
        print(f"chains: {len(lengths)}, {min(lengths)} to {max(lengths)} flops, {len(flops)} scan flops")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_floorplan.py FLOORPLAN.odb PLACED.odb")
    root = Path(__file__).resolve().parent.parent
    check_settings(root)

    database, block = load(sys.argv[1])
    check_floorplan(block)

    database, block = load(sys.argv[2])
    columns = sram_columns(block)
    check_sram_pins(block, columns)
    check_keepouts(block, columns)
    check_pins(block, columns)
    check_supply(block)
    check_chains(block)

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"check_floorplan: {len(failures)} failures")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
