#!/usr/bin/env python3
"""Layout and clock targets of the routed tdec."""

import argparse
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
CONSTRAINTS = "constraints/func.sdc"
TIMING_SCRIPT = "tests/targets_timing.tcl"
KEY_PREFIX = "targets-"

START_UTILIZATION = 52.0
START_TOLERANCE = 1.0
ZONE_C_DENSITY = 65.0
DENSITY_BIN = 100.0
SLOW_LEAD = (0.8, 1.0)
FAST_LEAD = 0.3
PORT_CLOCKS = {"fft": "clk", "mac": "clk", "ring": "ring_clk"}


def setup_uncertainty(clock):
    with open(CONSTRAINTS) as handle:
        for line in handle:
            found = re.match(r"\s*set_clock_uncertainty\s+-setup\s+([\d.]+)\s+\[get_clocks\s+%s\]" % clock, line)
            if found:
                return float(found.group(1))
    return None


def core_area(block):
    core = box(block, block.getCoreArea())
    return (core[2] - core[0]) * (core[3] - core[1])


def is_filler(inst):
    return inst.getMaster().getType() in ("CORE_SPACER", "CORE_WELLTAP") or inst.getMaster().getName().startswith(
        ("sg13g2_fill_", "sg13g2_decap_"))


def used_area(block):
    area = 0.0
    for inst in block.getInsts():
        if not is_filler(inst):
            master = inst.getMaster()
            area += microns(block, master.getWidth()) * microns(block, master.getHeight())
    return area


def check_start(path):
    block = load(path)
    if block is None:
        return
    utilization = 100.0 * used_area(block) / core_area(block)
    report(abs(utilization - START_UTILIZATION) <= START_TOLERANCE,
           "starting utilization %.2f%% (cells with scan and macros over the core, %s), target %.0f%% +/- %.0f"
           % (utilization, os.path.basename(path), START_UTILIZATION, START_TOLERANCE), KEY_PREFIX + "start-utilization")


def check_final(block, path):
    macros = sum(microns(block, inst.getMaster().getWidth()) * microns(block, inst.getMaster().getHeight())
                 for inst in block.getInsts() if inst.getMaster().isBlock())
    used = used_area(block)
    print("INFO utilization %.2f%% of %s (%.3f mm2 of cells and %.3f mm2 of macros over %.3f mm2 of core),"
          " no target set" % (100.0 * used / core_area(block), os.path.basename(path), (used - macros) / 1e6,
                              macros / 1e6, core_area(block) / 1e6), flush=True)


def check_zone_c(block):
    memories = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().isBlock()}
    bank = [inst for name, inst in memories.items() if re.search(r"u_ext0\b", name)]
    if len(bank) != 1:
        report(False, "extrinsic bank 0 not found, so zone C has no west edge", KEY_PREFIX + "zone-c-density")
        return
    halo = float(setting("MACRO_PLACE_HALO").split()[0])
    core = box(block, block.getCoreArea())
    west = box(block, bank[0].getBBox())[2] + halo
    columns = int((core[2] - west) // DENSITY_BIN) + 1
    rows = int((core[3] - core[1]) // DENSITY_BIN) + 1

    def window(column, row):
        x = west + column * DENSITY_BIN
        y = core[1] + row * DENSITY_BIN
        return [x, y, min(x + DENSITY_BIN, core[2]), min(y + DENSITY_BIN, core[3])]

    def overlap(a, b):
        return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))

    # Spread each cell's area over the bins that it touches
    used = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced() or is_filler(inst):
            continue
        cell = box(block, inst.getBBox())
        if cell[2] <= west:
            continue
        for column in range(max(0, int((cell[0] - west) // DENSITY_BIN)), min(columns, int((cell[2] - west) // DENSITY_BIN) + 1)):
            for row in range(max(0, int((cell[1] - core[1]) // DENSITY_BIN)), min(rows, int((cell[3] - core[1]) // DENSITY_BIN) + 1)):
                used[(column, row)] = used.get((column, row), 0.0) + overlap(cell, window(column, row))

    # Compare each bin's cells with its free area
    blocked = [box(block, inst.getBBox()) for inst in memories.values()]
    blocked = [[b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo] for b in blocked]
    worst = 0.0
    where = None
    bins = 0
    for column in range(columns):
        for row in range(rows):
            area_box = window(column, row)
            area = (area_box[2] - area_box[0]) * (area_box[3] - area_box[1])
            if area <= 0:
                continue
            free = area - sum(overlap(area_box, b) for b in blocked)
            if free <= 0.25 * area:
                continue
            bins += 1
            density = 100.0 * used.get((column, row), 0.0) / free
            if density > worst:
                worst, where = density, area_box[:2]
    report(bins > 0 and worst < ZONE_C_DENSITY,
           "zone C local density at most %.1f%% over %d bins of %.0f um (worst at %s), below %.0f%%"
           % (worst, bins, DENSITY_BIN, "(%.0f, %.0f)" % tuple(where) if where else "-", ZONE_C_DENSITY),
           KEY_PREFIX + "zone-c-density")


def check_hold_buffers(block):
    buffers = 0
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or iterm.isOutputSignal() or iterm.getMTerm().getSigType() != "SIGNAL":
                continue
            buffers += sum(1 for driver in net.getITerms()
                           if driver.isOutputSignal() and driver.getInst().getName().startswith("hold"))
    report(buffers == 0, "%d hold buffers drive SRAM inputs, none allowed" % buffers, KEY_PREFIX + "memory-hold-buffers")


def run_corners(path, spef):
    """Start one OpenROAD session a corner, both at once, and collect their lines."""
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    sessions = {}
    for corner in ("slow", "fast"):
        corner_spef = spef.get(corner) if isinstance(spef, dict) else spef
        environment = dict(os.environ, TARGETS_CORNER=corner, TARGETS_DB=path, TARGETS_SPEF=corner_spef or "",
                           FLOW_HOME=flow_home)
        print("starting the %s corner session" % corner, flush=True)
        sessions[corner] = subprocess.Popen(["openroad", "-no_splash", "-exit", "-threads", "1", TIMING_SCRIPT],
                                            env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                            universal_newlines=True)
    results = {}
    for corner, session in sessions.items():
        output, _ = session.communicate()
        lines = output.splitlines()
        memories = [line.split()[1:] for line in lines if line.startswith("memory ")]
        ports = [line.split()[1:] for line in lines if line.startswith("ports ")]
        notes = [line for line in lines if line.startswith("parasitics ")]
        if session.returncode != 0 or not memories or not ports:
            print("\n".join(lines[-15:]))
            report(False, "the %s corner session did not finish (exit %d)" % (corner, session.returncode))
            continue
        print("%s corner: %s" % (corner, notes[0] if notes else "no parasitics line"), flush=True)
        results[corner] = (memories, ports)
    return results


def check_memory_leads(results):
    for corner, (memories, _) in sorted(results.items(), reverse=True):
        leads = []
        for name, pin, memory_arrival, count, register_mean in memories:
            if memory_arrival == "none":
                report(False, "%s %s at %s: no registers within four cells" % (name, pin, corner),
                       KEY_PREFIX + "memory-lead")
                continue
            lead = float(register_mean) - float(memory_arrival)
            leads.append(lead)
            if corner == "slow":
                passed = SLOW_LEAD[0] <= lead <= SLOW_LEAD[1]
                target = "%.1f to %.1f ns" % SLOW_LEAD
            else:
                passed = lead >= FAST_LEAD
                target = "at least %.1f ns" % FAST_LEAD
            report(passed, "%s %s at %s: clock %.3f ns, %s registers %.3f ns, lead %.3f ns, target %s"
                   % (name, pin, corner, float(memory_arrival), count, float(register_mean), lead, target),
                   KEY_PREFIX + "memory-lead")
        if leads:
            print("INFO SRAM clock leads at %s: %.3f to %.3f ns over %d pins" % (corner, min(leads), max(leads), len(leads)),
                  flush=True)


def check_port_clocks(results):
    for corner, (_, ports) in sorted(results.items(), reverse=True):
        means = {}
        for group, count, low, mean, high in ports:
            clock = PORT_CLOCKS[group]
            limit = setup_uncertainty(clock)
            if int(count) == 0 or limit is None:
                report(False, "%s port registers at %s: %s registers, uncertainty of %s %s"
                       % (group, corner, count, clock, limit), KEY_PREFIX + "port-skew")
                continue
            means[group] = float(mean)
            skew = float(high) - float(low)
            print("INFO %s port registers at %s: %s registers, insertion delay %.3f ns (%.3f to %.3f)"
                  % (group, corner, count, float(mean), float(low), float(high)), flush=True)
            report(skew <= limit, "%s port registers at %s: skew %.3f ns, at most the %s setup uncertainty %.2f ns"
                   % (group, corner, skew, clock, limit), KEY_PREFIX + "port-skew")
        if "fft" in means and "mac" in means:
            limit = setup_uncertainty("clk")
            gap = abs(means["fft"] - means["mac"])
            report(gap <= limit, "fft and mac insertion delays at %s differ by %.3f ns, at most %.2f ns"
                   % (corner, gap, limit), KEY_PREFIX + "port-insertion")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", nargs="?", default="build/tdec/final.odb")
    parser.add_argument("--floorplan", default=FLOORPLAN_DB)
    parser.add_argument("--spef", default=None)
    parser.add_argument("--parasitics", default=None,
                        help="folder of the sign-off's extraction, one SPEF for each corner")
    arguments = parser.parse_args()
    spef = arguments.spef
    if arguments.parasitics is not None:
        spef = {corner: os.path.join(arguments.parasitics, name + ".spef")
                for corner, name in (("slow", "slow_1p08V_125C"), ("fast", "fast_1p32V_m40C"))}
        for corner, path in spef.items():
            if not os.path.isfile(path):
                report(False, "the sign-off's %s parasitics %s are missing" % (corner, path))
                spef = None
                break
    if spef is None and arguments.parasitics is None and os.path.isfile(os.path.splitext(arguments.database)[0] + ".spef"):
        spef = os.path.splitext(arguments.database)[0] + ".spef"
    if isinstance(spef, str) and not os.path.isfile(spef):
        report(False, "parasitics %s are missing" % spef)
        spef = None
    print("Targets check of %s" % arguments.database, flush=True)

    check_start(arguments.floorplan)
    block = load(arguments.database)
    if block is not None:
        check_final(block, arguments.database)
        check_zone_c(block)
        check_hold_buffers(block)
        results = run_corners(arguments.database, spef)
        check_memory_leads(results)
        check_port_clocks(results)

    finish("TARGETS CHECK", KEY_PREFIX)


try:
    main()
except Exception as error:
    print("TARGETS CHECK FAIL: %s" % error, flush=True)
    os._exit(1)
