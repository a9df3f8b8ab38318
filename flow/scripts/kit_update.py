#!/usr/bin/env python3
# Kit update after freeze

import argparse
import os
import re
import sys
from pathlib import Path

UPDATED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
CAPACITANCE_SCALE = 1.12

# The sign-off scales the kit's nominal rules by 1.12 at the slow corner and 0.88 at the fast one
# (C_UNIT of the SPEF), but only for the kit's own file name. Rules of our own are taken as they
# are, so each corner's file carries that spread as well as the update.
CORNER_SPREAD = {"slow_1p08V_125C": 1.12, "typ_1p20V_25C": 1.0, "fast_1p32V_m40C": 0.88}

DELAY_RATIO = 2.0


class KitError(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise KitError(f"cannot read {path}: {error.strerror}")


def scaled(text, factor):
    return "%g" % (float(text) * factor) if float(text) else text


# Technology LEF

def update_lef(text):
    lines = text.splitlines(keepends=True)
    routing = []
    changes = []
    layer = None
    kind = None
    for index, line in enumerate(lines):
        start = re.match(r"\s*LAYER\s+(\S+)\s*$", line)
        if start:
            layer, kind = start.group(1), None
            continue
        if layer is None:
            continue
        if re.match(rf"\s*END\s+{re.escape(layer)}\s*$", line):
            if kind == "ROUTING":
                routing.append(layer)
            layer = None
            continue
        found = re.match(r"\s*TYPE\s+(\w+)", line)
        if found:
            kind = found.group(1)
        found = re.match(r"(\s*(CAPACITANCE\s+CPERSQDIST|EDGECAPACITANCE)\s+)(\S+)(\s*;.*)$", line, re.S)
        if found and layer in UPDATED_LAYERS:
            value = float(found.group(3))
            new = "%.6G" % (value * CAPACITANCE_SCALE)
            lines[index] = found.group(1) + new + found.group(4)
            changes.append((layer, found.group(2).split()[0], found.group(3), new))
    for name in UPDATED_LAYERS:
        if not any(change[0] == name and change[1] == "CAPACITANCE" for change in changes):
            raise KitError(f"the technology LEF gives no CAPACITANCE for {name}")
    return "".join(lines), routing, changes


# Extraction rules

def update_rules(text, numbers, factors):
    """Scale the coupling and fringe columns of the capacitance tables of each wire layer."""
    out = []
    table = None
    in_dist = False
    changed = {}
    for line in text.splitlines(keepends=True):
        header = re.match(r"Metal (\d+) (RESOVER|OVERUNDER|OVER|UNDER|DIAGUNDER)\b", line)
        if header and not in_dist:
            table = (int(header.group(1)), header.group(2))
            if re.match(r"Metal \d+ OVER \d+ UNDER \d+", line):
                table = (table[0], "OVERUNDER")
        if line.startswith("DIST count"):
            in_dist = True
        elif line.startswith("END DIST"):
            in_dist = False
        elif in_dist:
            fields = line.split()
            if len(fields) != 4:
                raise KitError(f"unexpected rules row: {line.strip()}")
            layer, kind = table
            if layer not in numbers.values():
                raise KitError(f"rules table of layer {layer}, which the LEF does not route")
            # Leave the resistance tables alone: their rows hold spacings and the resistance only
            if kind != "RESOVER":
                factor = factors[layer]
                new = [fields[0], scaled(fields[1], factor), scaled(fields[2], factor), fields[3]]
                if new != fields:
                    line = " ".join(new) + "\n"
                    for column, (before, after) in enumerate(zip(fields, new)):
                        if before != after:
                            changed.setdefault((layer, kind, column), []).append(float(after) / float(before))
        out.append(line)
    return "".join(out), changed


def compare_rules(before, after):
    """Return the ratio of every number that differs, by layer, table kind and column."""
    ratios = {}
    table = None
    for old, new in zip(before.splitlines(), after.splitlines()):
        header = re.match(r"Metal (\d+) (\w+)", old)
        if header:
            table = (int(header.group(1)), "OVERUNDER" if " UNDER " in old and " OVER " in old else header.group(2))
        if old == new:
            continue
        old_fields, new_fields = old.split(), new.split()
        if len(old_fields) != len(new_fields):
            raise KitError(f"rules rows differ in shape: {old!r} against {new!r}")
        for column, (a, b) in enumerate(zip(old_fields, new_fields)):
            if a != b:
                ratios.setdefault((table[0], table[1], column), []).append(float(b) / float(a))
    if len(before.splitlines()) != len(after.splitlines()):
        raise KitError("the derived rules have a different line count")
    return ratios


# Barred cells

def liberty_cells(text):
    cells = {}
    for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, re.M):
        depth, position = 1, match.end()
        while depth:
            opening, closing = text.find("{", position), text.find("}", position)
            if closing < 0:
                raise KitError(f"unbalanced braces in cell {match.group(1)}")
            if 0 <= opening < closing:
                depth, position = depth + 1, opening + 1
            else:
                depth, position = depth - 1, closing + 1
        cells[match.group(1)] = text[match.end():position]
    return cells


def pins_of(body):
    pins = {}
    for match in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
        rest = body[match.end():]
        nxt = re.search(r"\bpin\s*\(", rest)
        pin = rest[:nxt.start()] if nxt else rest
        direction = re.search(r"direction\s*:\s*\"?(\w+)", pin)
        function = re.search(r"function\s*:\s*\"([^\"]*)\"", pin)
        drive = re.search(r"max_capacitance\s*:\s*([\d.eE+-]+)", pin)
        delay = re.search(r"cell_rise\s*\([^)]*\)\s*\{[^}]*?values\s*\(\s*\\?\s*\"\s*([\d.eE+-]+)", pin)
        pins[match.group(1)] = {
            "direction": direction.group(1) if direction else "",
            "function": function.group(1) if function else None,
            "drive": float(drive.group(1)) if drive else None,
            "delay": float(delay.group(1)) if delay else None,
        }
    return pins


def parse_function(text):
    tokens = re.findall(r"\w+|[!()+*&|^']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def expression():
        terms = [product()]
        while peek() in ("+", "|"):
            take()
            terms.append(product())
        return ("or", terms) if len(terms) > 1 else terms[0]

    def product():
        factors = [factor()]
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")", "^")):
            if peek() in ("*", "&"):
                take()
            factors.append(factor())
        node = ("and", factors) if len(factors) > 1 else factors[0]
        if peek() == "^":
            take()
            node = ("xor", [node, product()])
        return node

    def factor():
        token = take()
        if token == "!":
            return ("not", factor())
        if token == "(":
            node = expression()
            if take() != ")":
                raise KitError(f"unbalanced function {text!r}")
            return node
        if not re.fullmatch(r"\w+", token):
            raise KitError(f"cannot read function {text!r}")
        return ("var", token)

    node = expression()
    if position != len(tokens):
        raise KitError(f"cannot read function {text!r}")
    return node


def flatten(node):
    kind, value = node
    if kind in ("or", "and"):
        children = []
        for child in map(flatten, value):
            children.extend(child[1] if child[0] == kind else [child])
        return (kind, children)
    if kind == "not":
        return (kind, flatten(value))
    return node


def two_level(node, outer, inner):
    """True for a read-once sum of products (outer "or") or product of sums (outer "and") of plain inputs."""
    if node[0] == "not":
        node = node[1]
    if node[0] != outer or len(node[1]) < 2:
        return False
    names = []
    deep = False
    for term in node[1]:
        if term[0] == "var":
            names.append(term[1])
        elif term[0] == inner and all(leaf[0] == "var" for leaf in term[1]):
            names.extend(leaf[1] for leaf in term[1])
            deep = True
        else:
            return False
    return deep and len(names) == len(set(names))


def barred_cells(text):
    cells = {}
    for name, body in liberty_cells(text).items():
        pins = pins_of(body)
        inputs = [pin for pin, data in pins.items() if data["direction"] == "input"]
        outputs = [data for data in pins.values() if data["direction"] == "output" and data["function"]]
        area = re.search(r"\barea\s*:\s*([\d.]+)", body)
        cells[name] = {"inputs": inputs, "outputs": outputs, "area": float(area.group(1)) if area else 0.0}

    def single(name, inverted):
        cell = cells[name]
        if len(cell["inputs"]) != 1 or len(cell["outputs"]) != 1:
            return False
        function = re.sub(r"[\s()]", "", cell["outputs"][0]["function"])
        return function == ("!" if inverted else "") + cell["inputs"][0]

    buffers = [name for name in cells if single(name, False)]
    inverters = [name for name in cells if single(name, True)]
    for name in buffers + inverters:
        output = cells[name]["outputs"][0]
        if output["drive"] is None or output["delay"] is None:
            raise KitError(f"{name} gives no max_capacitance or cell_rise table")
    if not buffers or not inverters:
        raise KitError("the Liberty holds no buffer or no inverter")

    # Delay cells: buffers whose unloaded delay is more than twice the fastest buffer's
    fastest = min(cells[name]["outputs"][0]["delay"] for name in buffers)
    delay = [name for name in buffers if cells[name]["outputs"][0]["delay"] > DELAY_RATIO * fastest]
    plain = [name for name in buffers if name not in delay]

    def weakest(names):
        least = min(cells[name]["outputs"][0]["drive"] for name in names) if names else None
        return [name for name in names if cells[name]["outputs"][0]["drive"] == least]

    complex_gates = []
    for name, cell in cells.items():
        if len(cell["inputs"]) < 4 or len(cell["outputs"]) != 1:
            continue
        tree = flatten(parse_function(cell["outputs"][0]["function"]))
        if two_level(tree, "or", "and") or two_level(tree, "and", "or"):
            complex_gates.append(name)

    rules = [
        ("delay cell: a one-input buffer with an unloaded cell_rise over %g times the fastest buffer's" % DELAY_RATIO,
         sorted(delay)),
        ("weakest buffer: the smallest max_capacitance among the other buffers", sorted(weakest(plain))),
        ("weakest inverter: the smallest max_capacitance among the one-input inverters", sorted(weakest(inverters))),
        ("AND-OR or OR-AND: a read-once two-level function of four or more inputs", sorted(complex_gates)),
    ]
    details = {name: (cells[name]["outputs"][0]["function"], cells[name]["outputs"][0]["drive"],
                      cells[name]["outputs"][0]["delay"], len(cells[name]["inputs"])) for name in cells if cells[name]["outputs"]}
    return rules, details, fastest


def main():
    parser = argparse.ArgumentParser(description="Derive the updated kit from the installed one")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    parser.add_argument("--liberty", help="standard-cell Liberty (default: the platform's typical one)")
    parser.add_argument("--out", default="build/kit")
    args = parser.parse_args()

    platform = Path(args.flow_home) / "platforms/ihp-sg13g2"
    tech_lef = platform / "lef/sg13g2_tech.lef"
    rules_file = Path(args.pdk_root) / "ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules"
    liberty = Path(args.liberty) if args.liberty else platform / "lib/sg13g2_stdcell_typ_1p20V_25C.lib"
    out = Path(args.out)
    summary = []

    def say(text=""):
        print(text, flush=True)
        summary.append(text)

    try:
        # Scale the technology LEF
        say(f"technology LEF {tech_lef}")
        lef_text, routing, lef_changes = update_lef(read_text(tech_lef))
        for layer, key, before, after in lef_changes:
            say(f"  {layer:10} {key:16} {before:>9} -> {after:>9}  ratio {float(after) / float(before):.4f}")
        numbers = {name: index + 1 for index, name in enumerate(routing)}
        say(f"  routing layers by rules number: {', '.join(f'{number} {name}' for name, number in numbers.items())}")

        # Scale the extraction rules for each corner
        kit_rules = read_text(rules_file)
        count = re.search(r"^LayerCount (\d+)", kit_rules, re.M)
        if not count or int(count.group(1)) != len(routing):
            raise KitError(f"{rules_file} has LayerCount {count and count.group(1)}, the LEF routes {len(routing)} layers")
        say(f"extraction rules {rules_file}")
        rules_out = {}
        for corner, spread in CORNER_SPREAD.items():
            factors = {number: spread * (CAPACITANCE_SCALE if name in UPDATED_LAYERS else 1.0)
                       for name, number in numbers.items()}
            text, changed = update_rules(kit_rules, numbers, factors)
            ratios = compare_rules(kit_rules, text)
            say(f"  {corner}: spread {spread:g}, tables of the updated layers x {spread * CAPACITANCE_SCALE:.4f}")
            for (layer, kind, column), values in sorted(ratios.items()):
                expected = factors[layer]
                if column not in (1, 2):
                    raise KitError(f"{corner}: column {column} of Metal {layer} {kind} changed, which is no capacitance")
                if max(abs(value / expected - 1) for value in values) > 1e-5:
                    raise KitError(f"{corner}: Metal {layer} {kind} column {column} is off the ratio {expected:.4f}")
                say(f"    Metal {layer} ({routing[layer - 1]:9}) {kind:9} {('coupling', 'fringe')[column - 1]:8} "
                    f"{len(values):4} numbers, ratio {min(values):.5f} to {max(values):.5f}")
            untouched = [name for name, number in numbers.items()
                         if not any(key[0] == number for key in ratios) and abs(factors[number] - 1) > 1e-9]
            if untouched:
                raise KitError(f"{corner}: no capacitance of {', '.join(untouched)} changed")
            say("    no spacing or resistance number changed")
            rules_out[corner] = text

        # Find the barred cells
        say(f"barred cells from {liberty}")
        rules, details, fastest = barred_cells(read_text(liberty))
        say(f"  fastest buffer unloaded cell_rise {fastest:.4f} ns")
        barred = []
        for rule, names in rules:
            say(f"  {rule}:")
            if not names:
                raise KitError(f"the rule '{rule}' finds no cell")
            for name in names:
                function, drive, delay, inputs = details[name]
                say(f"    {name:22} function {function!r}, {inputs} inputs, max_capacitance {drive:g} pF, "
                    f"cell_rise {delay:.4f} ns")
            barred.extend(names)
    except KitError as error:
        print(f"kit_update: {error}", file=sys.stderr)
        return 1

    # Write the derived kit
    out.mkdir(parents=True, exist_ok=True)
    (out / "sg13g2_tech.lef").write_text(lef_text)
    for corner, text in rules_out.items():
        (out / f"{corner}.rules").write_text(text)
    (out / "barred_cells.txt").write_text("".join(name + "\n" for name in barred))
    (out / "summary.txt").write_text("\n".join(summary) + "\n")
    print(f"wrote {out}/sg13g2_tech.lef, {len(rules_out)} rules files and {len(barred)} barred cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
