#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import fnmatch
import os
import re
import sys

try:
    import odb
except ImportError:
    # Run again inside OpenROAD, whose Python has the database module
    os.execvp("openroad", ["openroad", "-python", "-no_splash", "-exit", os.path.abspath(__file__), *sys.argv[1:]])

# Targets of each level, from the floorplan and scan plan
TARGETS = {
    "beam_quad": {
        "utilization_pct": 54.0,
        "utilization_tolerance": 3.0,
        "pin_side": "south",
        "pin_end": "east",
        "layers": ("Metal1", "TopMetal1"),
        "supply_pin_layer": "TopMetal1",
        "sram_pairs": [("u_ring_bank0", "u_ring_bank1", (140.0, 160.0)),
                       ("u_ring_bank2", "u_mag_line", (330.0, 400.0))],
        "chains": 8,
    },
}

SCAN_FLOP = "sg13g2_sdfrbpq_1"
LOCKUP_LATCH = "sg13g2_dllrq_1"
PASS_THROUGH = ("sg13g2_buf_", "sg13g2_dlygate", "sg13g2_inv_")

results = []


def check(name, passed, detail):
    passed = bool(passed)
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)


def read_settings(paths):
    """Plain assignments of the flow's make files, the later ones winning."""
    settings = {}
    assignment = re.compile(r"^\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[:?+]?=\s*(.*?)\s*$")
    for path in paths:
        text = open(path).read().replace("\\\n", " ")
        for line in text.splitlines():
            found = assignment.match(line.split("#")[0])
            if found:
                settings[found.group(1)] = " ".join(found.group(2).split())
    return settings


def load(path):
    db = odb.read_db(odb.dbDatabase.create(), path)
    if db is None:
        sys.exit(f"cannot read {path}")
    return db.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def check_settings(level, settings, block, target):
    print(f"Settings of {level}", flush=True)
    low, high = target["layers"]
    check("routing/min_layer", settings.get("MIN_ROUTING_LAYER") in (low, "Metal2"),
          f"MIN_ROUTING_LAYER is {settings.get('MIN_ROUTING_LAYER')}, from {low}")
    check("routing/max_layer", settings.get("MAX_ROUTING_LAYER") == high,
          f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, against {high}")
    check("scan/chain_setting", settings.get("SCAN_CHAINS") == str(target["chains"]),
          f"SCAN_CHAINS is {settings.get('SCAN_CHAINS')}, against {target['chains']}")
    core = block.getCoreArea()
    stated = [float(word) for word in settings.get("CORE_AREA", "").split()]
    actual = [microns(block, value) for value in (core.xMin(), core.yMin(), core.xMax(), core.yMax())]
    same = len(stated) == 4 and all(abs(a - b) < 0.5 for a, b in zip(stated, actual))
    check("floorplan/core_area", same, f"CORE_AREA {stated} against the database's {[round(v, 2) for v in actual]}")


def check_utilization(block, target):
    core = block.getCoreArea()
    core_area = microns(block, core.dx()) * microns(block, core.dy())
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER", "CORE_WELLTAP"):
            continue
        used += microns(block, master.getWidth()) * microns(block, master.getHeight())
    percent = 100.0 * used / core_area
    goal, tolerance = target["utilization_pct"], target["utilization_tolerance"]
    check("floorplan/utilization", abs(percent - goal) <= tolerance,
          f"{percent:.1f}% of the core at the floorplan, against {goal}% +/- {tolerance}")


def layer_range(block, target):
    tech = block.getDb().getTech()
    low, high = (tech.findLayer(name).getRoutingLevel() for name in target["layers"])
    return low, high


def check_pins_and_layers(block, target):
    die = block.getDieArea()
    middle = (die.xMin() + die.xMax()) / 2
    low, high = layer_range(block, target)
    wrong_side, wrong_end, wrong_layer, signal = [], [], [], 0
    supply_layers = set()
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                level = box.getTechLayer().getRoutingLevel()
                if not low <= level <= high:
                    wrong_layer.append(bterm.getName())
                if bterm.getSigType() in ("POWER", "GROUND"):
                    supply_layers.add(box.getTechLayer().getName())
                    continue
                on_edge = {"south": box.yMin() == die.yMin(), "north": box.yMax() == die.yMax(),
                           "west": box.xMin() == die.xMin(), "east": box.xMax() == die.xMax()}
                if not on_edge[target["pin_side"]]:
                    wrong_side.append(bterm.getName())
                centre = (box.xMin() + box.xMax()) / 2
                if (target["pin_end"] == "east") != (centre > middle):
                    wrong_end.append(bterm.getName())
        if bterm.getSigType() not in ("POWER", "GROUND"):
            signal += 1
    check("pins/side", not wrong_side and signal > 0,
          f"{signal} signal pins, {len(wrong_side)} off the {target['pin_side']} edge {wrong_side[:3]}")
    check("pins/end", not wrong_end, f"{len(wrong_end)} outside its {target['pin_end']} half {wrong_end[:3]}")
    check("pins/layers", not wrong_layer, f"{len(wrong_layer)} pin shapes outside {target['layers']} {wrong_layer[:3]}")
    check("pins/supply", supply_layers == {target["supply_pin_layer"]},
          f"supply pins on {sorted(supply_layers)}, against {target['supply_pin_layer']}")
    stray = set()
    for net in block.getNets():
        for swire in net.getSWires():
            for wire in swire.getWires():
                if wire.isVia():
                    via = wire.getTechVia() or wire.getBlockVia()
                    layer = via.getTopLayer()
                else:
                    layer = wire.getTechLayer()
                if not low <= layer.getRoutingLevel() <= high:
                    stray.add(layer.getName())
    check("grid/layers", not stray, f"supply wires on {sorted(stray) or 'no layer'} outside {target['layers']}")


def pin_edge(block, inst):
    """The edge of the instance that all its signal pins touch, or None."""
    box = inst.getBBox()
    edges = set()
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        found, x, y = iterm.getAvgXY()
        if not found:
            continue
        distances = {"south": y - box.yMin(), "north": box.yMax() - y, "west": x - box.xMin(), "east": box.xMax() - x}
        edges.add(min(distances, key=distances.get))
    return edges.pop() if len(edges) == 1 else None


def check_macros(block, target):
    macros = {inst.getName().split(".")[0].split("/")[0]: inst for inst in block.getInsts() if inst.isBlock()}
    for upper_name, lower_name, (low, high) in target["sram_pairs"]:
        upper, lower = macros.get(upper_name), macros.get(lower_name)
        if upper is None or lower is None:
            check(f"macros/{upper_name}-{lower_name}", False, "an SRAM of the pair is missing")
            continue
        up_edge, low_edge = pin_edge(block, upper), pin_edge(block, lower)
        channel = microns(block, upper.getBBox().yMin() - lower.getBBox().yMax())
        check(f"macros/{upper_name}", up_edge == "south",
              f"{upper.getOrient()}, pins on its {up_edge} edge, facing the channel below")
        check(f"macros/{lower_name}", low_edge == "north",
              f"{lower.getOrient()}, pins on its {low_edge} edge, facing the channel above")
        check(f"macros/channel_{upper_name}", low <= channel <= high,
              f"{channel:.1f} um between the pair, against {low} to {high}")


def check_legal_macros(block):
    core = block.getCoreArea()
    grid = block.getTech().getManufacturingGrid() or 1
    macros = [inst for inst in block.getInsts() if inst.isBlock()]
    faults = []
    for inst in macros:
        box = inst.getBBox()
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            faults.append(f"{inst.getName()} is {inst.getPlacementStatus()}, not fixed")
        if not (core.xMin() <= box.xMin() and box.xMax() <= core.xMax() and core.yMin() <= box.yMin() and box.yMax() <= core.yMax()):
            faults.append(f"{inst.getName()} leaves the core")
        if box.xMin() % grid or box.yMin() % grid:
            faults.append(f"{inst.getName()} is off the manufacturing grid")
    for index, first in enumerate(macros):
        for second in macros[index + 1:]:
            a, b = first.getBBox(), second.getBBox()
            if a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax():
                faults.append(f"{first.getName()} overlaps {second.getName()}")
    check("macros/legal", bool(macros) and not faults, f"{len(macros)} macros, {len(faults)} faults {faults[:3]}")


def check_supplies(block):
    open_pins = []
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            kind = iterm.getMTerm().getSigType()
            if kind not in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            if net is None or net.getSigType() != kind:
                open_pins.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    check("grid/supplies", not open_pins, f"{len(open_pins)} supply pins without a supply net {open_pins[:3]}")


def follow(net, wanted, seen=None):
    """The wanted pins and scan outputs that a net reaches through buffers and inverters."""
    seen = seen if seen is not None else set()
    if net is None or net.getName() in seen:
        return []
    seen.add(net.getName())
    found = [("port", bterm.getName()) for bterm in net.getBTerms()
             if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out")]
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst, master = iterm.getInst(), iterm.getInst().getMaster().getName()
        if master.startswith(PASS_THROUGH):
            for out in inst.getITerms():
                if out.isOutputSignal():
                    found += follow(out.getNet(), wanted, seen)
        elif (master, iterm.getMTerm().getName()) in wanted:
            found.append((inst, iterm.getMTerm().getName()))
    return found


def source(net):
    """The port or cell pin that drives a net, looking back through buffers."""
    for _ in range(64):
        if net is None:
            return None
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            return ports[0]
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return None
        inst = drivers[0].getInst()
        if not inst.getMaster().getName().startswith(PASS_THROUGH):
            return inst.getMaster().getName()
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
        net = inputs[0].getNet() if inputs else None
    return None


def check_scan(block, settings, target):
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName() == SCAN_FLOP]
    plain = [inst.getName() for inst in block.getInsts()
             if re.match(r"sg13g2_(dfrbp|sdfrbp_|sdfrbpq_2|sdfbbp)", inst.getMaster().getName())]
    check("scan/flops", not plain and bool(flops), f"{len(flops)} scan flops, {len(plain)} other flops {plain[:3]}")
    unenabled = [inst.getName() for inst in flops if source(inst.findITerm("SCE").getNet()) != "scan_en"]
    check("scan/enable", not unenabled, f"{len(unenabled)} scan flops whose SCE is not on scan_en {unenabled[:3]}")
    wanted = {(SCAN_FLOP, "SCD"), (LOCKUP_LATCH, "D")}
    first_stage = settings.get("SCAN_SYNC_FIRST_STAGE", "*.stage1*")
    clock_port = settings.get("SCAN_CLOCK_PORT", "clk")
    lengths, chained, faults = [], set(), []
    for chain in range(target["chains"]):
        bterm = block.findBTerm(f"scan_in[{chain}]")
        net = bterm.getNet() if bterm else None
        members, end = [], None
        while net is not None:
            reached = follow(net, wanted)
            if len(reached) != 1:
                faults.append(f"chain {chain} forks or stops after {len(members)} flops ({len(reached)} successors)")
                break
            inst, pin = reached[0]
            if inst == "port":
                faults.append(f"chain {chain} reaches {pin} with no lockup latch")
                break
            if inst.getMaster().getName() == LOCKUP_LATCH:
                end = inst
                break
            members.append(inst)
            net = inst.findITerm("Q").getNet()
        lengths.append(len(members))
        chained.update(inst.getName() for inst in members)
        if end is None:
            continue
        outputs = follow(end.findITerm("Q").getNet(), set())
        if outputs != [("port", f"scan_out[{chain}]")]:
            faults.append(f"chain {chain} latch drives {outputs}")
        if source(end.findITerm("GATE_N").getNet()) != clock_port:
            faults.append(f"chain {chain} latch is not on {clock_port}")
        if source(end.findITerm("RESET_B").getNet()) != "sg13g2_tiehi":
            faults.append(f"chain {chain} latch reset is not tied high")
        if members and fnmatch.fnmatch(members[-1].getName(), first_stage):
            faults.append(f"chain {chain} ends on the synchronizer stage {members[-1].getName()}")
        print(f"  chain {chain}: {len(members)} flops, ends at {members[-1].getName() if members else '-'}", flush=True)
    check("scan/chains", not faults, f"{target['chains']} chains traced, {len(faults)} faults {faults[:3]}")
    mean = sum(lengths) / len(lengths) if lengths else 0
    check("scan/lengths", bool(lengths) and max(lengths) <= 1.1 * mean,
          f"lengths {min(lengths, default=0)} to {max(lengths, default=0)}, mean {mean:.1f}, limit {1.1 * mean:.1f}")
    missing = len(flops) - len(chained)
    check("scan/coverage", missing == 0, f"{len(chained)} of {len(flops)} scan flops on a chain")


def main():
    parser = argparse.ArgumentParser(description="Hold a level's floorplan and scan to their targets")
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--config", help="the level's ORFS config.mk (default: flow/LEVEL/config.mk)")
    parser.add_argument("--settings", action="append", default=[], help="more make assignments, read after the config")
    parser.add_argument("--floorplan", help="2_floorplan.odb, for the utilization at the start (default: the level's build)")
    parser.add_argument("--placed", help="3_place.odb or later, for pins, macros, grid and chains (default: the level's build)")
    args = parser.parse_args()
    target = TARGETS[args.level]

    # Default to the level's own flow settings and build folder
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    built = os.path.join(root, "build", "flow", args.level, "results", "ihp-sg13g2", args.level, "base")
    args.config = args.config or os.path.join(root, "flow", args.level, "config.mk")
    args.floorplan = args.floorplan or os.path.join(built, "2_floorplan.odb")
    args.placed = args.placed or os.path.join(built, "3_place.odb")
    for path in (args.config, args.floorplan, args.placed, *args.settings):
        if not os.path.exists(path):
            check("inputs", False, f"{path} is missing")
            print(f"0 passed, 1 failed", flush=True)
            sys.exit(1)

    settings = read_settings([args.config, *args.settings])
    print(f"Floorplan check of {args.level}: {args.floorplan}", flush=True)
    start = load(args.floorplan)
    check_settings(args.level, settings, start, target)
    check_utilization(start, target)
    print(f"Placed design: {args.placed}", flush=True)
    placed = load(args.placed)
    check_pins_and_layers(placed, target)
    check_macros(placed, target)
    check_legal_macros(placed)
    check_supplies(placed)
    check_scan(placed, settings, target)

    passed = sum(results)
    print(f"{passed} passed, {len(results) - passed} failed", flush=True)
    sys.exit(0 if passed == len(results) else 1)


try:
    main()
except Exception as error:
    # A check that crashes has failed; OpenROAD's Python would exit with 0
    import traceback
    traceback.print_exc()
    print(f"check_floorplan: {error}", flush=True)
    sys.exit(1)
