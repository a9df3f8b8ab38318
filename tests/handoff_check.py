#!/usr/bin/env python3
"""Hand-off timing views against the sign-off's own timing."""

import argparse
import bisect
import csv
import hashlib
import json
import os
import re
import sys

CORNERS = {"slow": "slow_1p08V_125C", "typical": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
GROUPS = ["fft", "mac", "ring", "scan"]
MODE = "func"
TOUCHED_SETS = ("barred_swapped", "barred_removed", "barred_replacement", "added", "removed", "resized", "moved",
                "pins_swapped", "reconnected")
TOUCHED_COLUMNS = ["set", "instance", "base_cell", "eco_cell", "detail"]

# The views have ideal transitions at every port, where the sign-off drives each port with sg13g2_buf_4.
# At the slow corner that slows the clock's first buffer and an input's first cell by up to 55 ps, and the
# mapping of a setup arc leaves out the setup time's share of the derate (at most 5% of 0.5 ns).
TOLERANCE_NS = 0.08


class Missing(Exception):
    pass


# Read a Liberty file into nested groups
def parse_liberty(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    root = {"kind": "root", "name": "", "attributes": {}, "groups": []}
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            stack.pop()
            index += 1
            continue
        if index + 1 < len(tokens) and tokens[index + 1] == "(":
            close = tokens.index(")", index)
            arguments = [word.strip('"') for word in tokens[index + 2:close] if word != ","]
            following = tokens[close + 1] if close + 1 < len(tokens) else ";"
            if following == "{":
                group = {"kind": token, "name": arguments[0] if arguments else "", "attributes": {}, "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
                index = close + 2
            else:
                stack[-1]["attributes"].setdefault(token, []).append(arguments)
                index = close + (2 if following == ";" else 1)
            continue
        if index + 1 < len(tokens) and tokens[index + 1] == ":":
            end = index + 2
            while end < len(tokens) and tokens[end] not in (";", "}"):
                end += 1
            stack[-1]["attributes"][token] = " ".join(word.strip('"') for word in tokens[index + 2:end])
            index = end + (1 if end < len(tokens) and tokens[end] == ";" else 0)
            continue
        index += 1
    if len(stack) != 1:
        raise Missing("unbalanced braces in the Liberty file")
    return root


def liberty_pins(path):
    try:
        root = parse_liberty(open(path).read())
    except OSError as error:
        raise Missing(f"cannot read {path}: {error}")
    cells = [group for library in root["groups"] for group in library["groups"] if group["kind"] == "cell"]
    if len(cells) != 1:
        raise Missing(f"{path} holds {len(cells)} cells, not one")
    pins = {}
    for group in cells[0]["groups"]:
        for pin in [group] + group["groups"]:
            if pin["kind"] == "pin":
                pins[pin["name"]] = pin
    return pins


def library_cell(path, name):
    """One cell of a large Liberty file, cut out before parsing."""
    try:
        text = open(path).read()
    except OSError as error:
        raise Missing(f"cannot read {path}: {error}")
    found = re.search(rf'^\s*cell\s*\(\s*"?{re.escape(name)}"?\s*\)\s*{{', text, re.M)
    if not found:
        raise Missing(f"no cell {name} in {path}")
    depth, end = 0, found.end() - 1
    while True:
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        if depth == 0:
            break
        end += 1
    return parse_liberty("library (cut) {" + text[found.start():end + 1] + "}")["groups"][0]["groups"][0]


def numbers(group, key):
    found = group["attributes"].get(key)
    if not found:
        raise Missing(f"no {key} in {group['kind']}")
    return [float(value) for value in " ".join(" ".join(entry) for entry in found).replace(",", " ").split()]


def interpolate(indices, values, point):
    if len(indices) == 1:
        return values[0]
    at = min(max(bisect.bisect_left(indices, point), 1), len(indices) - 1)
    low, high = indices[at - 1], indices[at]
    return values[at - 1] + (values[at] - values[at - 1]) * (point - low) / (high - low)


def arc(pins, port, kind, clock):
    if port not in pins:
        raise Missing(f"no pin {port}")
    for timing in pins[port]["groups"]:
        attributes = timing["attributes"]
        if timing["kind"] != "timing" or attributes.get("related_pin") != clock or attributes.get("timing_type") != kind:
            continue
        return {table["kind"]: table for table in timing["groups"]}
    raise Missing(f"no {kind} arc from {clock} at {port}")


def pin_capacitance(pins, port):
    if port not in pins or "capacitance" not in pins[port]["attributes"]:
        raise Missing(f"no capacitance of {port}")
    return float(pins[port]["attributes"]["capacitance"])


def clock_to_output(pins, port, clock, load_pf):
    """The table at the port's own wire and pins plus the outside load, as a timer reads it."""
    tables = arc(pins, port, "rising_edge", clock)
    total = pin_capacitance(pins, port) + load_pf
    delays = []
    for edge in ("cell_rise", "cell_fall"):
        if edge not in tables:
            raise Missing(f"no {edge} at {port}")
        delays.append(interpolate(numbers(tables[edge], "index_1"), numbers(tables[edge], "values"), total))
    return max(delays)


def drive(cell, load_pf):
    """A driving cell's delay into a load beyond its delay into none, at the sharpest input transition."""
    delays = []
    for pin in cell["groups"]:
        for timing in pin["groups"] if pin["kind"] == "pin" else []:
            for table in timing["groups"] if timing["kind"] == "timing" else []:
                if table["kind"] in ("cell_rise", "cell_fall"):
                    loads = numbers(table, "index_2")
                    row = numbers(table, "values")[:len(loads)]
                    delays.append(interpolate(loads, row, load_pf) - interpolate(loads, row, 0.0))
    if not delays:
        raise Missing(f"no delay tables in {cell['name']}")
    return max(delays)


def setup(pins, port, clock):
    tables = arc(pins, port, "setup_rising", clock)
    values = [numbers(tables[edge], "values")[0] for edge in ("rise_constraint", "fall_constraint") if edge in tables]
    if not values:
        raise Missing(f"no setup constraint at {port}")
    return max(values)


# Read the sign-off's timing of one mode and corner
class Signoff:
    def __init__(self, folder):
        self.folder = folder
        self.sdc = self.read(f"{folder}/effective.sdc")
        self.slacks, self.references, self.sinks = [], {}, {}
        for line in self.read(f"{folder}/sta.tsv").splitlines():
            fields = line.split("\t")
            if fields[0] == "slack" and len(fields) == 7:
                self.slacks.append({"side": fields[1], "role": fields[2], "port": fields[3] == "1",
                                    "slack": float(fields[4]), "end": fields[5], "start": fields[6]})
            elif fields[0] == "reference" and len(fields) == 4:
                self.references[(fields[1], fields[2])] = float(fields[3])
            elif fields[0] == "sink" and len(fields) == 4:
                self.sinks[fields[2]] = float(fields[3])
        if not self.slacks or not self.references:
            raise Missing(f"no slack or reference lines in {folder}/sta.tsv")
        self.setup_report = self.read(f"{folder}/setup.rpt")
        self.early, self.late = self.derate("early"), self.derate("late")

    @staticmethod
    def read(path):
        try:
            return open(path).read()
        except OSError as error:
            raise Missing(f"cannot read {path}: {error}")

    def derate(self, side):
        found = re.findall(rf"^set_timing_derate -{side} ([\d.]+)$", self.sdc, re.M)
        if len(found) != 1 or re.search(rf"^set_timing_derate .*-{side} .*-(cell|net)", self.sdc, re.M):
            raise Missing(f"no single {side} derate for cells and nets in effective.sdc")
        return float(found[0])

    def period(self, clock):
        found = re.search(rf"^create_clock -name {clock} -period ([\d.]+)", self.sdc, re.M)
        if not found:
            raise Missing(f"no period of {clock}")
        return float(found.group(1))

    def uncertainty(self, clock):
        found = re.search(rf"^set_clock_uncertainty -setup ([\d.]+) {clock}$", self.sdc, re.M)
        if not found:
            raise Missing(f"no setup uncertainty of {clock}")
        return float(found.group(1))

    def budget(self, kind, port):
        pattern = (rf"^set_{kind}_delay ([\d.]+) -clock \[get_clocks {{(\S+)}}\] -max -add_delay "
                   rf"-reference_pin \[get_pins {{(\S+)}}\] \[get_ports {{{re.escape(port)}}}\]$")
        found = re.search(pattern, self.sdc, re.M)
        if not found:
            raise Missing(f"no {kind} delay of {port} against a reference pin")
        delay, clock, pin = float(found.group(1)), found.group(2), found.group(3)
        if (clock, pin) not in self.references:
            raise Missing(f"no reference arrival of {clock} at {pin}")
        return delay, clock, self.references[(clock, pin)]

    def driver(self, port):
        found = re.search(rf"^set_driving_cell -lib_cell (\S+) .*\[get_ports {{{re.escape(port)}}}\]$", self.sdc, re.M)
        if not found:
            raise Missing(f"no driving cell at {port}")
        return found.group(1)

    def load_pf(self, port):
        found = re.search(rf"^set_load -pin_load ([\d.]+) \[get_ports {{{re.escape(port)}}}\]$", self.sdc, re.M)
        if not found:
            raise Missing(f"no load on {port}")
        return float(found.group(1)) / 1000.0

    def clock_drive(self, clock):
        """The launching clock's delay through its port driver, from the first path that shows it."""
        for delay, time in re.findall(rf"^\s+(?:\d+\s+)?(?:[\d.]+\s+)?(?:[\d.]+\s+)?([\d.]+)\s+([\d.]+) \^ {clock} \(in\)$",
                                      self.setup_report, re.M):
            if delay == time:
                return float(delay)
        raise Missing(f"no launch of {clock} through its port in setup.rpt")

    def worst(self, condition):
        found = [line for line in self.slacks if line["side"] == "max" and condition(line)]
        if not found:
            raise Missing("no such path")
        return min(found, key=lambda line: line["slack"])


def group_of(port):
    return port.split("_")[0] if "_" in port else ""


# Choose each group's ports on the slow corner's worst paths
def choose(slow):
    chosen = {}
    inputs = set(re.findall(r"^set_input_delay [\d.]+ -clock \[get_clocks {\S+}\] -max -add_delay -reference_pin \S+ \S+ "
                            r"\[get_ports {(\S+)}\]$", slow.sdc, re.M))

    # Leave out the ports that a path delay bounds instead of a clock, the resets here
    for command in re.findall(r"^set_max_delay(?:[^\n]*\\\n)*[^\n]*$", slow.sdc, re.M):
        inputs -= set(re.findall(r"get_ports {(\S+)}", command))

    for group in GROUPS:
        try:
            output = slow.worst(lambda line: line["port"] and line["role"] == "output setup" and group_of(line["end"]) == group)
            chosen[(group, "output")] = output["end"]
        except Missing:
            chosen[(group, "output")] = None
        try:
            data = slow.worst(lambda line: line["role"] == "setup" and line["start"] in inputs and group_of(line["start"]) == group)
            chosen[(group, "input")] = data["start"]
        except Missing:
            chosen[(group, "input")] = None
    return chosen


def compare_output(signoff, pins, port, cells):
    """Clock-to-output: the sign-off's arrival at the port, without derate and port driver."""
    line = signoff.worst(lambda line: line["port"] and line["role"] == "output setup" and line["end"] == port)
    delay, clock, reference = signoff.budget("output", port)
    arrival = (signoff.period(clock) + signoff.late * reference - delay - signoff.uncertainty(clock) - line["slack"])
    expected = (arrival - signoff.clock_drive(clock)) / signoff.late
    return clock, line, expected, clock_to_output(pins, port, clock, signoff.load_pf(port))


def compare_input(signoff, pins, port, cells):
    """Setup: the sign-off's data delay and capture latency, without derate and port drivers."""
    line = signoff.worst(lambda line: line["role"] == "setup" and line["start"] == port)
    delay, clock, reference = signoff.budget("input", port)
    register = line["end"].rsplit("/", 1)[0]
    latencies = [value for pin, value in signoff.sinks.items() if pin.rsplit("/", 1)[0] == register]
    if len(latencies) != 1:
        raise Missing(f"no single clock pin latency of {register}")
    latency = latencies[0]
    driven = drive(cells(signoff.driver(port)), pin_capacitance(pins, port))
    excess = signoff.period(clock) - signoff.uncertainty(clock) - delay - signoff.late * reference - line["slack"]
    expected = (excess + signoff.clock_drive(clock)) / signoff.late - driven - latency * (1 - signoff.early / signoff.late)
    return clock, line, expected, setup(pins, port, clock)


def check_touched(path):
    """The ECO's touched instances as make eco-check wrote them: header, columns and known sets."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Missing(f"cannot read {path}: {error}")
    if not lines or not lines[0].startswith("# ") or "written by tests/eco_check.py" not in lines[0]:
        raise Missing(f"{path} does not begin with the header line of tests/eco_check.py")
    rows = list(csv.reader(lines[1:]))
    if not rows or rows[0] != TOUCHED_COLUMNS:
        raise Missing(f"{path} does not have the columns {','.join(TOUCHED_COLUMNS)}")
    counts = dict.fromkeys(TOUCHED_SETS, 0)
    seen = set()
    for number, row in enumerate(rows[1:], start=3):
        if len(row) != len(TOUCHED_COLUMNS) or row[0] not in counts or not row[1]:
            raise Missing(f"{path} line {number} is no touched instance: {','.join(row)}")
        if (row[0], row[1]) in seen:
            raise Missing(f"{path} line {number} repeats {row[1]} in {row[0]}")
        seen.add((row[0], row[1]))
        counts[row[0]] += 1
    return counts


def check_report(spec):
    """A handed-off sign-off report (PATH=DATABASE): a whole run whose inputs hold the database as it is now."""
    path, separator, database = spec.partition("=")
    if not separator or not path or not database:
        raise Missing(f"--report {spec} is not PATH=DATABASE")
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        raise Missing(f"cannot read {path}: {error}")
    for key in ("name", "verdict", "inputs", "checks"):
        if key not in report:
            raise Missing(f"{path} has no {key}")
    if report["verdict"] not in ("PASS", "OPEN", "FAIL"):
        raise Missing(f"{path} is no whole sign-off run (verdict {report['verdict']})")
    if report.get("not_run"):
        raise Missing(f"{path} left checks out: {', '.join(report['not_run'])}")
    inputs = {os.path.normpath(name): digest for name, digest in report["inputs"].items()}
    recorded = inputs.get(os.path.normpath(database))
    if recorded is None:
        raise Missing(f"{path} does not name {database} among its inputs")
    try:
        with open(database, "rb") as stream:
            digest = hashlib.sha256()
            for chunk in iter(lambda: stream.read(1 << 20), b""):
                digest.update(chunk)
    except OSError as error:
        raise Missing(f"cannot read {database}: {error}")
    if digest.hexdigest() != recorded:
        raise Missing(f"{path} judged another {database} (SHA-256 {recorded[:12]}, now {digest.hexdigest()[:12]})")
    return report["name"], report["verdict"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder with tdec_slow.lib, tdec_typical.lib and tdec_fast.lib")
    parser.add_argument("--signoff", required=True, help="the sign-off run's folder (build/signoff/NAME)")
    parser.add_argument("--cells", required=True, help="folder of the cell Liberty files that the sign-off read")
    parser.add_argument("--tolerance", type=float, default=TOLERANCE_NS)
    parser.add_argument("--touched", action="append", default=[],
                        help="touched instances in the hand-off (tdec_touched.csv, tdec_touched_closing2.csv)")
    parser.add_argument("--report", action="append", default=[],
                        help="a handed-off sign-off report and the database that it judged, as PATH=DATABASE")
    options = parser.parse_args()

    failures = []
    for touched in options.touched:
        try:
            counts = check_touched(touched)
            print(f"Read {touched}: " + ", ".join(f"{count} {name}" for name, count in counts.items()))
        except Missing as error:
            failures.append(f"touched instances: {error}")
    for spec in options.report:
        try:
            name, verdict = check_report(spec)
            print(f"Read {spec.partition('=')[0]}: sign-off of {name}, SIGNOFF {verdict}, on {spec.partition('=')[2]} as it is")
        except Missing as error:
            failures.append(f"sign-off report: {error}")

    runs = {}
    for corner, name in CORNERS.items():
        try:
            runs[corner] = Signoff(f"{options.signoff}/timing/{MODE}/{name}")
            print(f"Read the sign-off's {MODE} timing at {name}")
        except Missing as error:
            failures.append(f"{corner}: {error}")
    if "slow" not in runs:
        print("\n".join(f"FAIL {failure}" for failure in failures))
        return 1
    chosen = choose(runs["slow"])

    rows = []
    for corner in CORNERS:
        try:
            if corner not in runs:
                raise Missing("no sign-off timing")
            pins = liberty_pins(f"{options.views}/tdec_{corner}.lib")
            print(f"Read {options.views}/tdec_{corner}.lib, {len(pins)} pins")
            library = f"{options.cells}/sg13g2_stdcell_{CORNERS[corner]}.lib"
            cells = lambda name, library=library: library_cell(library, name)
        except Missing as error:
            failures.append(f"{corner}: {error}")
            continue
        for group in GROUPS:
            for kind, compare in (("output", compare_output), ("input", compare_input)):
                port = chosen[(group, kind)]
                label = f"{corner} {group} {'clock-to-output' if kind == 'output' else 'setup'}"
                if port is None:
                    failures.append(f"{label}: no {kind} path of the group in the sign-off's timing")
                    continue
                try:
                    clock, line, expected, view = compare(runs[corner], pins, port, cells)
                except Missing as error:
                    failures.append(f"{label} {port}: {error}")
                    continue
                difference = view - expected
                verdict = "ok" if abs(difference) <= options.tolerance else "MISMATCH"
                if verdict != "ok":
                    failures.append(f"{label} {port}: view {view:.3f} ns, sign-off {expected:.3f} ns")
                rows.append((corner, group, "c2q" if kind == "output" else "setup", port, clock,
                             line["slack"], expected, view, difference, verdict))

    print(f"\n{'corner':8} {'group':5} {'arc':5} {'port':12} {'clock':8} {'slack':>8} {'sign-off':>9} "
          f"{'view':>8} {'diff':>7}")
    for corner, group, kind, port, clock, slack, expected, view, difference, verdict in rows:
        print(f"{corner:8} {group:5} {kind:5} {port:12} {clock:8} {slack:8.3f} {expected:9.3f} {view:8.3f} "
              f"{difference:+7.3f} {verdict}")
    print(f"\nTolerance {options.tolerance:.3f} ns")
    for failure in failures:
        print(f"FAIL {failure}")
    print("FAIL" if failures else "PASS", f"{len(rows)} arcs compared, {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
