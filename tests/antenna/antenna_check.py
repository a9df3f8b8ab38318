"""Antenna check of a GDS with the metal and gates inside the macros, by a strict copy of the kit's
KLayout antenna deck.

The kit's deck counts a net's diffusion (a driver or a diode) for every metal layer once any layer joins
it; a gate is charged, though, by each layer that is made before its diffusion is joined. The copy,
written at run time into the output folder from the installed deck, counts a diffusion only from the
layer whose connectivity reaches it: a layer's ratio is zero where a diffusion of more than 0.16 um2 is
joined by then, and the cumulative sums add the ratios of the layers before. Every gate is then judged
against the limits without diode: 200 for metal (Ant.b) and 20 for vias (Ant.d). The check passes only
when the deck ran to its end and its report holds no item in any rule.

  python3 tests/antenna/antenna_check.py --gds GDS --top tdec --out DIR [--odb DB] [--threads N]
  python3 tests/antenna/antenna_check.py --cases --out DIR     (the check on three small layouts)

With --odb, each item's gate is named by the instance that holds it and, for a macro, the nearest
signal pin and its net.
"""
import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET
from pathlib import Path

HERE = Path(__file__).resolve().parent

# Each change to the installed deck, with the number of lines that it must change
EDITS = [
    # No net counts as protected throughout: the diode flag is always 0, so every gate meets Ant.b/Ant.d
    (re.compile(r"area\(d\) > 0\.16 \? 1 : 0"), "0", 1),
    # Each layer's ratio is evaluated with the diffusion on the net as joined up to that layer
    (re.compile(r"\{ var =>"), '{ "d" => diode, var =>', 1),
    (re.compile(r"area\(#\{var\}\)"), r"area(d) > 0.16 ? 0 : area(#{var})", 1),
]

# The cumulative ratio that each rule judges
RATIO_OF = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
    "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
    "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2",
}


class CheckError(Exception):
    pass


def strict_deck(out):
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise CheckError("PDK_ROOT is not set")
    decks = Path(pdk) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"
    source = decks / "antenna.drc"
    if not source.is_file():
        raise CheckError(f"{source} is missing")
    text = source.read_text()
    for pattern, replacement, count in EDITS:
        text, made = pattern.subn(replacement, text)
        if made != count:
            raise CheckError(f"the kit's antenna deck changed: {pattern.pattern} matched {made} times, not {count}")
    text, made = re.subn(r"(?m)^ *script_dir = .*$", f"script_dir = '{decks}'", text)
    if made != 1:
        raise CheckError(f"the kit's antenna deck changed: script_dir is set {made} times, not once")
    deck = out / "strict_antenna.drc"
    deck.write_text("# Written by tests/antenna/antenna_check.py from the kit's antenna.drc; do not edit\n" + text)
    return deck


def run_deck(deck, gds, top, report, log, threads):
    if not Path(gds).is_file():
        raise CheckError(f"{gds} is missing")
    report.unlink(missing_ok=True)
    # The deck takes paths from the layout's folder, so every path is absolute
    command = ["klayout", "-b", "-r", str(Path(deck).resolve()), "-rd", f"input={Path(gds).resolve()}",
               "-rd", f"topcell={top}", "-rd", f"report={Path(report).resolve()}", "-rd", f"threads={threads}"]
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT)
        except FileNotFoundError:
            raise CheckError("klayout is not installed")
    if result.returncode != 0:
        raise CheckError(f"klayout ended with {result.returncode}; see {log}")
    text = Path(log).read_text(errors="replace")
    if "Executing rule Ant.i" not in text:
        raise CheckError(f"the deck did not reach its last rule; see {log}")
    if not report.is_file():
        raise CheckError(f"{report} was not written")


def read_report(report):
    """Items of the report: (rule, polygon, ratio)"""
    try:
        root = ET.parse(report).getroot()
    except ET.ParseError as error:
        raise CheckError(f"{report} could not be read: {error}")
    items = root.find("items")
    if items is None:
        raise CheckError(f"{report} has no items section")
    found = []
    for item in items.findall("item"):
        rule = (item.findtext("category") or "").strip("'")
        values = {}
        polygon = None
        for value in item.iter("value"):
            text = value.text or ""
            match = re.match(r"\[#(\w+)\] float: (\S+)$", text)
            if match:
                values[match.group(1)] = float(match.group(2))
            elif re.match(r"(polygon|box): ", text):
                polygon = text.split(": ", 1)[1]
            else:
                raise CheckError(f"{report}: an item of {rule} has a value that is not read: {text!r}")
        if not rule or polygon is None:
            raise CheckError(f"{report}: an item has no rule or no shape")
        layer = rule.split("_", 1)[1] if "_" in rule else None
        ratio = values.get(RATIO_OF.get(layer, ""), None)
        found.append((rule, polygon, ratio))
    return found


def center(polygon):
    points = [tuple(float(v) for v in point.split(",")) for point in polygon.strip("()").split(";")]
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2


NAMER = r"""
read_db $::env(ANTENNA_ODB)
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
foreach {x y} $::env(ANTENNA_POINTS) {
  set px [expr {round($x * $scale)}]
  set py [expr {round($y * $scale)}]
  set name "-"
  set master "-"
  set pin "-"
  set net "-"
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {$px < [$box xMin] || $px > [$box xMax] || $py < [$box yMin] || $py > [$box yMax]} {
      continue
    }
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
      set best ""
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} { continue }
        set pbox [$iterm getBBox]
        set gap [expr {abs(($px) - ([$pbox xMin] + [$pbox xMax]) / 2) + abs(($py) - ([$pbox yMin] + [$pbox yMax]) / 2)}]
        if {$best eq "" || $gap < $best} {
          set best $gap
          set pin [[$iterm getMTerm] getName]
          set net [[$iterm getNet] getName]
        }
      }
    }
    break
  }
  puts "ANTENNA_AT $x $y $name $master $pin $net"
}
"""


def name_items(items, odb, out):
    points = []
    for _, polygon, _ in items:
        points.extend(f"{v:.3f}" for v in center(polygon))
    script = out / "name_items.tcl"
    script.write_text("# Written by tests/antenna/antenna_check.py\n" + NAMER)
    env = dict(os.environ, ANTENNA_ODB=str(odb), ANTENNA_POINTS=" ".join(points))
    result = subprocess.run(["openroad", "-no_splash", "-exit", "-threads", "1", str(script)],
                            capture_output=True, text=True, env=env)
    names = {}
    for line in result.stdout.splitlines():
        if line.startswith("ANTENNA_AT "):
            _, x, y, *rest = line.split()
            names[(x, y)] = " ".join(rest)
    if result.returncode != 0 or len(names) < len(set(zip(points[0::2], points[1::2]))):
        raise CheckError(f"the items could not be named on {odb}: {result.stderr[-500:]}")
    return [names[(f"{center(p)[0]:.3f}", f"{center(p)[1]:.3f}")] for _, p, _ in items]


def check(gds, top, out, threads, odb=None):
    out.mkdir(parents=True, exist_ok=True)
    deck = strict_deck(out)
    report = out / "antenna.lyrdb"
    print(f"== strict antenna deck on {gds} (top {top}), {threads} threads: {report}", flush=True)
    run_deck(deck, gds, top, report, out / "antenna.log", threads)
    items = read_report(report)
    if not items:
        print(f"ANTENNA PASS: no gate of {gds} is over a limit")
        return True
    # One line a gate: the first layer over a limit, with its ratio, and the highest ratio of the gate
    order = list(RATIO_OF)
    gates = {}
    for rule, polygon, ratio in items:
        layer = rule.split("_", 1)[1] if "_" in rule else ""
        rank = order.index(layer) if layer in order else -1
        first, highest = gates.get(polygon, (None, None))
        if first is None or rank < first[0]:
            first = (rank, rule, ratio)
        if ratio is not None and (highest is None or ratio > highest):
            highest = ratio
        gates[polygon] = (first, highest)
    listed = sorted(gates.items(), key=lambda item: -(item[1][1] or 0))
    names = name_items([(None, polygon, None) for polygon, _ in listed], odb, out) if odb else ["-"] * len(listed)
    for (polygon, ((_, rule, ratio), highest)), name in zip(listed, names):
        figure = f"{ratio:.0f}" if ratio is not None else "no ratio"
        top_figure = f"{highest:.0f}" if highest is not None else "no ratio"
        x, y = center(polygon)
        print(f"  {rule}: ratio {figure} (highest {top_figure}) at {x:.2f} {y:.2f}: {name}")
    print(f"ANTENNA FAIL: {len(listed)} gates over a limit ({len(items)} items) in {gds}")
    return False


def cases(out, threads):
    python = os.environ.get("PYTHON_EXE", "python3")
    out.mkdir(parents=True, exist_ok=True)
    result = subprocess.run([python, str(HERE / "make_cases.py"), str(out)])
    if result.returncode != 0:
        raise CheckError(f"the small layouts could not be written with {python}")
    expected = {"bad_plain": False, "good_diode": True, "bad_late": False}
    wrong = []
    for name, passes in expected.items():
        passed = check(out / f"{name}.gds", name, out / name, threads)
        print(f"-- {name}: {'passes' if passed else 'fails'}, expected to {'pass' if passes else 'fail'}")
        if passed != passes:
            wrong.append(name)
    if wrong:
        print(f"ANTENNA CASES FAIL: {', '.join(wrong)} judged wrongly")
        return False
    print("ANTENNA CASES PASS: the plain and the late-joined diode cases fail, the diode case passes")
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--gds")
    parser.add_argument("--top", default="tdec")
    parser.add_argument("--odb")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--cases", action="store_true")
    args = parser.parse_args()
    try:
        if args.cases:
            ok = cases(Path(args.out), args.threads)
        else:
            if not args.gds:
                raise CheckError("no --gds given")
            ok = check(Path(args.gds), args.top, Path(args.out), args.threads, args.odb)
    except CheckError as error:
        print(f"ANTENNA FAIL: {error}")
        return 1
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
