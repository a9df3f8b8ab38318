#!/usr/bin/env python3
"""Kit update ECO against its signed-off base."""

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

BASE_DB = "build/tdec/results/ihp-sg13g2/tdec/closed2/6_final.odb"
ECO_DB = "build/tdec/results/ihp-sg13g2/tdec/kit/6_final.odb"
BARRED_FILE = "build/kit/barred_cells.txt"
TOUCHED_LIMIT_PCT = 4.0
REPLACEMENT_PREFIX = "kit_"
PHYSICAL_TYPES = ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST")
PHYSICAL_PREFIXES = ("sg13g2_fill_", "sg13g2_decap_", "sg13g2_antennanp")

failures = []


def report(passed, message):
    if passed:
        print("PASS " + message, flush=True)
    else:
        print("FAIL " + message, flush=True)
        failures.append(message)


def load(path, role):
    if not os.path.isfile(path):
        report(False, "%s database %s is missing" % (role, path))
        return None
    print("reading the %s database %s" % (role, path), flush=True)
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        report(False, "%s database %s holds no block" % (role, path))
        return None
    return chip.getBlock()


def read_barred(path):
    if not os.path.isfile(path):
        report(False, "barred cell list %s is missing (make kit writes it)" % path)
        return None
    names = [line.strip() for line in open(path) if line.strip() and not line.startswith("#")]
    if not names:
        report(False, "barred cell list %s is empty" % path)
        return None
    return set(names)


def is_physical(master):
    return master.getType() in PHYSICAL_TYPES or master.getName().startswith(PHYSICAL_PREFIXES)


def placement(inst):
    x, y = inst.getLocation()
    return x, y, inst.getOrient()


def cells(block):
    """Map each logical instance's name to its master and placement."""
    found = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if not is_physical(master):
            found[inst.getName()] = (master.getName(), placement(inst))
    return found


def check_barred(block, barred):
    known = {master.getName() for library in block.getDataBase().getLibs() for master in library.getMasters()}
    unknown = sorted(barred - known)
    report(not unknown, "every barred cell is a master of the ECO's libraries%s"
           % ("" if not unknown else " (unknown: %s)" % ", ".join(unknown)))
    counts = {}
    examples = []
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if name in barred:
            counts[name] = counts.get(name, 0) + 1
            if len(examples) < 5:
                examples.append(inst.getName())
    for name in sorted(barred):
        print("INFO %s: %d instances in the ECO" % (name, counts.get(name, 0)), flush=True)
    total = sum(counts.values())
    report(total == 0, "%d instances of barred cells in the ECO, none allowed%s"
           % (total, "" if not examples else " (first: %s)" % ", ".join(examples)))


def check_macros(base, eco):
    base_macros = {inst.getName(): inst for inst in base.getInsts() if inst.getMaster().isBlock()}
    eco_macros = {inst.getName(): inst for inst in eco.getInsts() if inst.getMaster().isBlock()}
    if not base_macros:
        report(False, "the base holds no macro, so the macro check cannot run")
        return
    for name, inst in sorted(base_macros.items()):
        other = eco_macros.get(name)
        if other is None:
            report(False, "macro %s is missing from the ECO" % name)
            continue
        before, after = placement(inst), placement(other)
        report(before == after and inst.getMaster().getName() == other.getMaster().getName(),
               "macro %s at (%d, %d) %s, in the ECO at (%d, %d) %s" % ((name,) + before + after))
    extra = sorted(set(eco_macros) - set(base_macros))
    report(not extra, "%d macros added by the ECO%s" % (len(extra), "" if not extra else " (%s)" % ", ".join(extra)))


def check_touched(base, eco, barred):
    before, after = cells(base), cells(eco)
    removed = set(before) - set(after)
    added = set(after) - set(before)

    # Leave out the barred cells' replacements
    replaced_removed = {name for name in removed if before[name][0] in barred}
    pattern = re.compile(r"^%s(.+)_(\d+)$" % re.escape(REPLACEMENT_PREFIX))
    replacements = set()
    for name in added:
        match = pattern.match(name)
        if match and match.group(1) in replaced_removed:
            replacements.add(name)
    swapped = {name for name in set(before) & set(after)
               if before[name][0] in barred and after[name][0] not in barred}

    resized = {name for name in set(before) & set(after) - swapped if before[name][0] != after[name][0]}
    moved = {name for name in set(before) & set(after) - swapped - resized if before[name][1] != after[name][1]}
    counted_added = added - replacements
    counted_removed = removed - replaced_removed
    touched = len(counted_added) + len(counted_removed) + len(resized) + len(moved)
    share = 100.0 * touched / len(before) if before else 100.0

    print("INFO base %d cells, ECO %d cells (fill, taps and antenna diodes aside)" % (len(before), len(after)), flush=True)
    print("INFO barred cells replaced: %d swapped in place, %d removed, %d replacement cells added"
          % (len(swapped), len(replaced_removed), len(replacements)), flush=True)
    print("INFO touched: %d added, %d removed, %d resized, %d moved" % (len(counted_added), len(counted_removed),
                                                                          len(resized), len(moved)), flush=True)
    report(bool(before) and share < TOUCHED_LIMIT_PCT, "%d touched cells, %.2f%% of the base's %d, under %.0f%%"
           % (touched, share, len(before), TOUCHED_LIMIT_PCT))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", default=BASE_DB)
    parser.add_argument("--eco", default=ECO_DB)
    parser.add_argument("--barred", default=BARRED_FILE)
    arguments = parser.parse_args()
    print("ECO check of %s against %s" % (arguments.eco, arguments.base), flush=True)

    barred = read_barred(arguments.barred)
    base = load(arguments.base, "base")
    eco = load(arguments.eco, "ECO")
    if barred is not None and eco is not None:
        check_barred(eco, barred)
    if base is not None and eco is not None:
        check_macros(base, eco)
        if barred is not None:
            check_touched(base, eco, barred)

    verdict = "FAIL" if failures else "PASS"
    print("ECO CHECK %s (%d failed)" % (verdict, len(failures)), flush=True)
    os._exit(1 if failures else 0)


if __name__ == "__main__":
    main()
