#!/usr/bin/env python3
"""Kit update ECO against its signed-off base."""

import argparse
import csv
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
TOUCHED_SETS = ("barred_swapped", "barred_removed", "barred_replacement", "added", "removed", "resized", "moved",
                "pins_swapped", "reconnected")
TOUCHED_COLUMNS = ("set", "instance", "base_cell", "eco_cell", "detail")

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


def connections(inst):
    """Net of each signal pin, split into inputs and the other pins."""
    inputs, others = {}, {}
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        net = iterm.getNet()
        pins = inputs if iterm.isInputSignal() else others
        pins[iterm.getMTerm().getName()] = net.getName() if net is not None else None
    return inputs, others


def cells(block):
    """Map each logical instance's name to its master, placement and pin nets."""
    found = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if not is_physical(master):
            found[inst.getName()] = (master.getName(), placement(inst), connections(inst))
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


def pin_changes(before, after):
    """Pins of a cell of the same master whose nets differ, and whether its inputs only traded nets."""
    inputs_before, others_before = before
    inputs_after, others_after = after
    changed = sorted(pin for pin in set(inputs_before) | set(inputs_after)
                     if inputs_before.get(pin) != inputs_after.get(pin))
    changed += sorted(pin for pin in set(others_before) | set(others_after)
                      if others_before.get(pin) != others_after.get(pin))
    traded = (bool(changed) and others_before == others_after
              and sorted(map(str, inputs_before.values())) == sorted(map(str, inputs_after.values())))
    return changed, traded


def touched_sets(before, after, barred):
    removed = set(before) - set(after)
    added = set(after) - set(before)
    kept = set(before) & set(after)

    # Separate the barred cells and their replacements
    replaced_removed = {name for name in removed if before[name][0] in barred}
    pattern = re.compile(r"^%s(.+)_(\d+)$" % re.escape(REPLACEMENT_PREFIX))
    replacements = set()
    for name in added:
        match = pattern.match(name)
        if match and match.group(1) in replaced_removed:
            replacements.add(name)
    swapped = {name for name in kept if before[name][0] in barred and after[name][0] not in barred}

    resized = {name for name in kept - swapped if before[name][0] != after[name][0]}
    moved = {name for name in kept - swapped - resized if before[name][1] != after[name][1]}

    # Sort the cells of an unchanged master by their pin nets
    pins_swapped, reconnected, details = set(), set(), {}
    for name in kept - swapped - resized:
        changed, traded = pin_changes(before[name][2], after[name][2])
        if changed:
            (pins_swapped if traded else reconnected).add(name)
            details[name] = " ".join(changed)

    return {
        "barred_swapped": swapped,
        "barred_removed": replaced_removed,
        "barred_replacement": replacements,
        "added": added - replacements,
        "removed": removed - replaced_removed,
        "resized": resized,
        "moved": moved,
        "pins_swapped": pins_swapped,
        "reconnected": reconnected,
    }, details


def write_touched(path, sets, details, before, after, base_path, eco_path):
    rows = []
    for kind in TOUCHED_SETS:
        for name in sorted(sets[kind]):
            base_cell = before[name][0] if name in before else ""
            eco_cell = after[name][0] if name in after else ""
            detail = details.get(name, "")
            if kind == "moved":
                detail = "%d %d %s -> %d %d %s" % (before[name][1] + after[name][1])
            rows.append((kind, name, base_cell, eco_cell, detail))
    try:
        folder = os.path.dirname(path)
        if folder:
            os.makedirs(folder, exist_ok=True)
        with open(path, "w", newline="") as handle:
            handle.write("# Instances that the ECO %s touched against %s, written by tests/eco_check.py\n"
                         % (eco_path, base_path))
            writer = csv.writer(handle, lineterminator="\n")
            writer.writerow(TOUCHED_COLUMNS)
            writer.writerows(rows)
    except OSError as error:
        report(False, "touched instances could not be written to %s (%s)" % (path, error))
        return
    report(True, "%d touched instances written to %s" % (len(rows), path))


def check_touched(base, eco, barred, touched_path, base_path, eco_path, judge=True):
    before, after = cells(base), cells(eco)
    sets, details = touched_sets(before, after, barred)
    touched = len(sets["added"]) + len(sets["removed"]) + len(sets["resized"]) + len(sets["moved"])
    share = 100.0 * touched / len(before) if before else 100.0

    print("INFO base %d cells, ECO %d cells (fill, taps and antenna diodes aside)" % (len(before), len(after)), flush=True)
    print("INFO barred cells replaced: %d swapped in place, %d removed, %d replacement cells added"
          % (len(sets["barred_swapped"]), len(sets["barred_removed"]), len(sets["barred_replacement"])), flush=True)
    print("INFO touched: %d added, %d removed, %d resized, %d moved" % (len(sets["added"]), len(sets["removed"]),
                                                                          len(sets["resized"]), len(sets["moved"])), flush=True)
    print("INFO same master, other nets: %d with swapped input pins, %d reconnected"
          % (len(sets["pins_swapped"]), len(sets["reconnected"])), flush=True)
    if judge:
        report(bool(before) and share < TOUCHED_LIMIT_PCT, "%d touched cells, %.2f%% of the base's %d, under %.0f%%"
               % (touched, share, len(before), TOUCHED_LIMIT_PCT))
    else:
        print("INFO %d touched cells, %.2f%% of the base's %d, not judged" % (touched, share, len(before)), flush=True)
    if touched_path:
        write_touched(touched_path, sets, details, before, after, base_path, eco_path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", default=BASE_DB)
    parser.add_argument("--eco", default=ECO_DB)
    parser.add_argument("--barred", default=BARRED_FILE)
    parser.add_argument("--touched", help="CSV file for the touched instances, by set")
    parser.add_argument("--lists-only", action="store_true",
                        help="an ECO outside the kit update: write the touched instances and check the macros, "
                             "without the barred cells and the touched limit")
    arguments = parser.parse_args()
    if arguments.lists_only and not arguments.touched:
        parser.error("--lists-only needs --touched")
    print("ECO check of %s against %s" % (arguments.eco, arguments.base), flush=True)

    # Drop an older list, so that a check that stops early leaves none
    if arguments.touched and os.path.exists(arguments.touched):
        os.remove(arguments.touched)

    # An ECO outside the kit update is held to neither the barred cells nor the touched limit
    if arguments.lists_only:
        barred = set()
        print("INFO lists only: barred cells and the touched limit are not judged", flush=True)
    else:
        barred = read_barred(arguments.barred)
    base = load(arguments.base, "base")
    eco = load(arguments.eco, "ECO")
    if barred and eco is not None:
        check_barred(eco, barred)
    if base is not None and eco is not None:
        check_macros(base, eco)
        if barred is not None:
            check_touched(base, eco, barred, arguments.touched, arguments.base, arguments.eco,
                          judge=not arguments.lists_only)

    verdict = "FAIL" if failures else "PASS"
    print("ECO CHECK %s (%d failed)" % (verdict, len(failures)), flush=True)
    os._exit(1 if failures else 0)


if __name__ == "__main__":
    main()
