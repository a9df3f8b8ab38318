#!/usr/bin/env python3
"""Floorplan and scan check of the placed tdec."""

import os
import re
import subprocess
import sys

try:
    import odb
except ImportError:
    # Run again inside OpenROAD, whose Python has the database module
    command = ["openroad", "-python", "-no_splash", os.path.abspath(__file__)] + sys.argv[1:]
    sys.exit(0 if subprocess.call(command) == 0 else 1)

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_report import box, finish, load, microns, report, setting

FLOORPLAN_DB = "build/tdec/results/ihp-sg13g2/tdec/main/2_floorplan.odb"
TARGET_UTILIZATION = 52.0
UTILIZATION_TOLERANCE = 1.0
MINIMUM_HALO = 20.0
ZONE_C_WIDTH = 1100.0
ZONE_C_DENSITY = 65.0
DENSITY_BIN = 100.0
CHAINS = 8
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
FORBIDDEN_LAYER = "TopMetal2"

MEMORIES = {
    "carrier0": ("RM_IHPSG13_1P_512x64_c2_bm_bist", "*u_carrier0*u_macro"),
    "carrier1": ("RM_IHPSG13_1P_512x64_c2_bm_bist", "*u_carrier1*u_macro"),
    "llr0": ("RM_IHPSG13_1P_512x32_c2_bm_bist", "*u_llr0*u_macro"),
    "llr1": ("RM_IHPSG13_1P_512x32_c2_bm_bist", "*u_llr1*u_macro"),
    "ext0": ("RM_IHPSG13_2P_512x32_c2_bm_bist", "*u_ext0*u_macro"),
    "ext1": ("RM_IHPSG13_2P_512x32_c2_bm_bist", "*u_ext1*u_macro"),
    "metric_0a": ("RM_IHPSG13_1P_64x64_c2_bm_bist", "*u_core0*u_metric_a*u_macro"),
    "metric_0b": ("RM_IHPSG13_1P_64x64_c2_bm_bist", "*u_core0*u_metric_b*u_macro"),
    "metric_1a": ("RM_IHPSG13_1P_64x64_c2_bm_bist", "*u_core1*u_metric_a*u_macro"),
    "metric_1b": ("RM_IHPSG13_1P_64x64_c2_bm_bist", "*u_core1*u_metric_b*u_macro"),
}
NORTH_ROW = ["carrier0", "llr0", "ext0", "metric_0a"]
SOUTH_ROW = ["carrier1", "llr1", "ext1", "metric_1a"]


def find_memories(block):
    import fnmatch
    found = {}
    for name, (master, pattern) in MEMORIES.items():
        matches = [inst for inst in block.getInsts()
                   if inst.getMaster().getName() == master and fnmatch.fnmatch(inst.getName(), pattern)]
        report(len(matches) == 1, "memory %s found once as %s" % (name, pattern))
        if len(matches) == 1:
            found[name] = matches[0]
    return found


def check_utilization(block):
    core = box(block, block.getCoreArea())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        used += microns(block, master.getWidth()) * microns(block, master.getHeight())
    utilization = 100.0 * used / core_area
    report(abs(utilization - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE,
           "starting utilization %.2f%% (cells with scan and macros over a core of %.0f by %.0f um), target %.0f%%"
           % (utilization, core[2] - core[0], core[3] - core[1], TARGET_UTILIZATION), "floorplan-start-utilization")
    width = core[2] - core[0]
    height = core[3] - core[1]
    report(abs(width / height - 4.0) < 0.02, "outline aspect %.3f, long edges horizontal" % (width / height))


def check_halos(block, memories):
    halo = setting("MACRO_PLACE_HALO")
    values = [float(value) for value in halo.split()] if halo else []
    report(len(values) == 2 and min(values) >= MINIMUM_HALO, "macro halo setting %s, at least %.0f um" % (halo, MINIMUM_HALO))
    if len(values) != 2:
        return
    intruders = 0
    for memory in memories.values():
        x1, y1, x2, y2 = box(block, memory.getBBox())
        x1, y1, x2, y2 = x1 - values[0], y1 - values[1], x2 + values[0], y2 + values[1]
        for inst in block.getInsts():
            if inst.getMaster().isBlock() or not inst.isPlaced():
                continue
            a1, b1, a2, b2 = box(block, inst.getBBox())
            if a1 < x2 and x1 < a2 and b1 < y2 and y1 < b2:
                intruders += 1
    report(intruders == 0, "%d cells inside the macro keep-outs" % intruders)


def check_orientation(block, memories):
    core = box(block, block.getCoreArea())
    centre = (core[1] + core[3]) / 2.0
    for name in NORTH_ROW:
        if name in memories:
            memory = memories[name]
            top = box(block, memory.getBBox())[3]
            report(memory.getOrient() == "R0" and top > centre,
                   "%s in the north row, %s" % (name, memory.getOrient()))
    for name in SOUTH_ROW:
        if name in memories:
            memory = memories[name]
            bottom = box(block, memory.getBBox())[1]
            report(memory.getOrient() == "MX" and bottom < centre,
                   "%s in the south row, %s" % (name, memory.getOrient()))
    if "metric_0b" in memories and "metric_1b" in memories:
        upper = memories["metric_0b"]
        lower = memories["metric_1b"]
        upper_box = box(block, upper.getBBox())
        lower_box = box(block, lower.getBBox())
        back_to_back = (upper.getOrient() == "MX" and lower.getOrient() == "R0"
                        and 0.0 <= upper_box[1] - lower_box[3] <= 2 * 3.78
                        and lower_box[3] <= centre + 3.78 and upper_box[1] >= centre - 3.78)
        report(back_to_back, "metric RAMs 0b (%s) and 1b (%s) back to back on the centre line"
               % (upper.getOrient(), lower.getOrient()))


def check_zone_c(block, memories):
    if "ext0" not in memories or "metric_0a" not in memories:
        return
    core = box(block, block.getCoreArea())
    halo = float(setting("MACRO_PLACE_HALO").split()[0])
    zone_left = box(block, memories["ext0"].getBBox())[2] + halo
    report(core[2] - zone_left >= ZONE_C_WIDTH, "zone C %.0f um wide, at least %.0f um" % (core[2] - zone_left, ZONE_C_WIDTH))
    blocked = [box(block, memory.getBBox()) for memory in memories.values()]
    blocked = [[b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo] for b in blocked]
    cells = [box(block, inst.getBBox()) for inst in block.getInsts()
             if not inst.getMaster().isBlock() and inst.isPlaced() and inst.getMaster().getType() != "CORE_SPACER"]

    def overlap(a, b):
        return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))

    worst = 0.0
    where = None
    x = zone_left
    while x < core[2] - 1e-6:
        y = core[1]
        while y < core[3] - 1e-6:
            window = [x, y, min(x + DENSITY_BIN, core[2]), min(y + DENSITY_BIN, core[3])]
            area = (window[2] - window[0]) * (window[3] - window[1])
            free = area - sum(overlap(window, b) for b in blocked)
            if free > 0.25 * area:
                used = sum(overlap(window, c) for c in cells if c[0] < window[2] and window[0] < c[2])
                density = 100.0 * used / free
                if density > worst:
                    worst, where = density, (window[0], window[1])
            y += DENSITY_BIN
        x += DENSITY_BIN
    report(worst < ZONE_C_DENSITY, "zone C local density at most %.1f%% (bin at %s), below %.0f%%"
           % (worst, "(%.0f, %.0f)" % where if where else "-", ZONE_C_DENSITY), "floorplan-zone-c-density")


def pin_box(block, bterm):
    boxes = [box(block, shape) for pin in bterm.getBPins() for shape in pin.getBoxes()]
    return boxes[0] if boxes else None


def check_pins(block, memories):
    die = box(block, block.getDieArea())
    edges = {"south": lambda b: b[1] <= die[1] + 1e-3, "north": lambda b: b[3] >= die[3] - 1e-3,
             "west": lambda b: b[0] <= die[0] + 1e-3}
    sides = {}
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        if name.startswith("fft_"):
            side = "south"
        elif name.startswith("mac_"):
            side = "north"
        elif name.startswith(("ring_", "scan_")) or name in ("clk", "rst_n"):
            side = "west"
        else:
            report(False, "port %s has no side" % name)
            continue
        shape = pin_box(block, bterm)
        if shape is None or not edges[side](shape):
            sides.setdefault(side, []).append(name)
        elif side == "south" and "carrier1" in memories and "llr1" in memories:
            if not box(block, memories["carrier1"].getBBox())[2] <= shape[0] <= box(block, memories["llr1"].getBBox())[0]:
                sides.setdefault(side, []).append(name)
        elif side == "north" and "llr0" in memories and "ext0" in memories:
            if not box(block, memories["llr0"].getBBox())[2] <= shape[0] <= box(block, memories["ext0"].getBBox())[0]:
                sides.setdefault(side, []).append(name)
    for side in ("south", "north", "west"):
        wrong = sides.get(side, [])
        report(not wrong, "pins on the %s edge%s%s" % (side, " in the pin gap" if side != "west" else "",
                                                     "" if not wrong else ", misplaced: " + " ".join(wrong[:5])))


def clock_root(net):
    for _ in range(64):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return None
        inst = drivers[0].getInst()
        source = inst.findITerm("CLK") or inst.findITerm("A")
        net = source.getNet() if source else None
    return None


def follow(net):
    """The loads of a net, seen through buffers that repair inserted."""
    loads = []
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        if inst.getMaster().getName().startswith("sg13g2_buf_"):
            output = inst.findITerm("X").getNet()
            if output is not None:
                loads.extend(follow(output))
        else:
            loads.append(iterm)
    return loads


def reaches(net, port):
    if any(bterm.getName() == port for bterm in net.getBTerms()):
        return True
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if not iterm.isOutputSignal() and inst.getMaster().getName().startswith("sg13g2_buf_"):
            output = inst.findITerm("X").getNet()
            if output is not None and reaches(output, port):
                return True
    return False


def first_stages(block):
    found = set()
    for inst in block.getInsts():
        name = inst.getName()
        prefix = re.match(r"^(.*u_sync[^/]*)/", name)
        q = inst.findITerm("Q")
        if not prefix or q is None or q.getNet() is None or inst.findITerm("SCD") is None:
            continue
        for iterm in q.getNet().getITerms():
            load = iterm.getInst()
            if load.getName() != name and iterm.getMTerm().getName() == "D" and load.getName().startswith(prefix.group(1) + "/"):
                found.add(name)
    return found


def check_chains(block):
    scan_flops = [inst for inst in block.getInsts() if inst.findITerm("SCD") is not None]
    plain = [inst.getName() for inst in block.getInsts()
             if inst.getMaster().getName().startswith("sg13g2_dfrb")]
    report(not plain, "%d flops left without scan" % len(plain))
    unsafe = first_stages(block)
    seen = set()
    lengths = []
    for chain in range(CHAINS):
        port = block.findBTerm("scan_in[%d]" % chain)
        if port is None or port.getNet() is None:
            report(False, "chain %d has no scan input" % chain)
            continue
        net = port.getNet()
        length = 0
        crossings = 0
        domain = None
        last = None
        ok = True
        while True:
            loads = [iterm for iterm in follow(net) if iterm.getMTerm().getName() in ("SCD", "D")
                     and (iterm.getMTerm().getName() == "SCD" or iterm.getInst().getMaster().getName() == "sg13g2_dllrq_1")]
            if reaches(net, "scan_out[%d]" % chain) and not loads:
                break
            if len(loads) != 1:
                report(False, "chain %d forks or breaks after %d flops" % (chain, length))
                ok = False
                break
            inst = loads[0].getInst()
            if inst.getMaster().getName() == "sg13g2_dllrq_1":
                net = inst.findITerm("Q").getNet()
                crossings -= 1
                continue
            if inst.getName() in seen:
                report(False, "chain %d loops at %s" % (chain, inst.getName()))
                ok = False
                break
            seen.add(inst.getName())
            root = clock_root(inst.findITerm("CLK").getNet())
            if domain is not None and root != domain:
                crossings += 1
            domain = root
            length += 1
            last = inst
            net = inst.findITerm("Q").getNet()
        if not ok:
            continue
        lengths.append(length)
        report(crossings <= 0, "chain %d: %d flops, %s clock domains crossed without a lockup latch"
               % (chain, length, max(crossings, 0)))
        report(last is None or last.getName() not in unsafe, "chain %d does not end on a synchronizer's first stage" % chain)
    report(len(lengths) == CHAINS, "%d of %d scan chains traced from scan_in to scan_out" % (len(lengths), CHAINS))
    if lengths:
        report(max(lengths) - min(lengths) <= 1, "chains balanced, %d to %d flops" % (min(lengths), max(lengths)))
    report(len(seen) == len(scan_flops), "%d of %d scan flops on a chain" % (len(seen), len(scan_flops)))


def check_layers(block):
    low = setting("MIN_ROUTING_LAYER")
    high = setting("MAX_ROUTING_LAYER")
    report(low in SIGNAL_LAYERS and high in SIGNAL_LAYERS,
           "signal routing layers %s to %s, within Metal1 to Metal5" % (low, high))
    shapes = 0
    for net in block.getNets():
        for wire in net.getSWires():
            for shape in wire.getWires():
                if shape.isVia():
                    via = shape.getTechVia() or shape.getBlockVia()
                    layer = via.getTopLayer()
                else:
                    layer = shape.getTechLayer()
                if layer.getName() == FORBIDDEN_LAYER:
                    shapes += 1
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for shape in pin.getBoxes():
                if shape.getTechLayer().getName() == FORBIDDEN_LAYER:
                    shapes += 1
    report(shapes == 0, "%d shapes on %s" % (shapes, FORBIDDEN_LAYER))


def main():
    placed = sys.argv[1] if len(sys.argv) > 1 else "build/tdec/placed.odb"
    floorplan = sys.argv[2] if len(sys.argv) > 2 else FLOORPLAN_DB
    print("Floorplan check of %s" % placed, flush=True)
    start = load(floorplan)
    if start is not None:
        check_utilization(start)
    block = load(placed)
    if block is not None:
        memories = find_memories(block)
        check_halos(block, memories)
        check_orientation(block, memories)
        check_zone_c(block, memories)
        check_pins(block, memories)
        check_chains(block)
        check_layers(block)
    finish("FLOORPLAN CHECK", "floorplan-")


try:
    main()
except Exception as error:
    print("FLOORPLAN CHECK FAIL: %s" % error, flush=True)
    os._exit(1)
