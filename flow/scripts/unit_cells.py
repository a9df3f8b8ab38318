#!/usr/bin/env python3
"""Cells per unit from the Yosys statistics of a hierarchical synthesis."""

import re
import sys

ESTIMATES = {
    "u_core0": 11000, "u_core1": 11000, "u_xbar": 2500, "u_demapper": 7000,
    "u_reestimator": 5000, "u_ingest": None, "u_output": None, "u_sequencer": None,
    "u_ring": None, "u_cfg_sync": None,
}
GROUPS = {"ingest, output, sequencer": (["u_ingest", "u_output", "u_sequencer"], 2000),
          "ring node and crossings": (["u_ring", "u_cfg_sync"], 1000)}
BUFFERS = re.compile(r"sg13g2_(buf|tie)")


def read_modules(path):
    modules = {}
    name = None
    for line in open(path):
        header = re.match(r"^=== (\S+) ===", line)
        if header:
            name = header.group(1)
            modules[name] = {"cells": {}, "children": []}
            continue
        if name is None or "Count including submodules" in line:
            name = None if "Count including submodules" in line else name
            continue
        cell = re.match(r"^\s+(\d+)\s+\S+\s+(\S+)$", line)
        if cell and (cell.group(2).startswith(("sg13g2_", "RM_")) or "$" in cell.group(2)):
            count, master = int(cell.group(1)), cell.group(2)
            if "$" in master:
                modules[name]["children"].append(master)
            else:
                modules[name]["cells"][master] = count
    return modules


def total(modules, name, with_buffers):
    module = modules[name]
    count = sum(n for master, n in module["cells"].items()
                if (with_buffers or not BUFFERS.match(master)) and not master.startswith("RM_"))
    return count + sum(total(modules, child, with_buffers) for child in module["children"])


def instance_of(modules, suffix):
    for name in modules:
        if name.endswith("." + suffix) and name.count(".") <= 2:
            return name
    return None


def main():
    modules = read_modules(sys.argv[1])
    print(f"{'unit':28s} {'cells':>8s} {'no buffers':>11s} {'estimate':>9s}")
    rows = [(unit, [unit], estimate) for unit, estimate in ESTIMATES.items()
            if estimate is not None]
    rows += [(label, units, estimate) for label, (units, estimate) in GROUPS.items()]
    for label, units, estimate in rows:
        names = [instance_of(modules, unit) for unit in units]
        names = [name for name in names if name]
        if not names:
            print(f"{label:28s} {'missing':>8s}")
            continue
        cells = sum(total(modules, name, True) for name in names)
        logic = sum(total(modules, name, False) for name in names)
        print(f"{label:28s} {cells:8d} {logic:11d} {estimate:9d}")
    top = [name for name in modules if name == "tdec" or name.startswith("tdec$")][0]
    print(f"{'tdec':28s} {total(modules, top, True):8d} {total(modules, top, False):11d} {34000:9d}")


if __name__ == "__main__":
    main()
