#!/usr/bin/env python3
# Pin table of an abstract LEF

import re
import sys


def pins_of(text):
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    if not size:
        sys.exit("pin_table: no SIZE in the LEF")
    width, height = map(float, size.groups())
    found = []
    for name, body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\n", text, re.S | re.M):
        if re.search(r"USE (POWER|GROUND)", body):
            continue
        layer = re.search(r"LAYER (\S+)", body)
        box = re.search(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", body)
        if not layer or not box:
            sys.exit(f"pin_table: {name} has no layer or shape")
        x1, y1, x2, y2 = map(float, box.groups())
        if x1 <= 0.01:
            edge, place = "west", (y1 + y2) / 2
        elif x2 >= width - 0.01:
            edge, place = "east", (y1 + y2) / 2
        elif y1 <= 0.01:
            edge, place = "south", (x1 + x2) / 2
        elif y2 >= height - 0.01:
            edge, place = "north", (x1 + x2) / 2
        else:
            sys.exit(f"pin_table: {name} is on no edge")
        found.append((edge, place, name, layer.group(1)))
    return found


def runs_of(pins):
    """Consecutive pins of one bus with consecutive bits, in edge order."""
    runs = []
    for edge, place, name, layer in pins:
        bus = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        last = runs[-1] if runs else None
        if (last and bus and last["bus"] == bus.group(1) and last["edge"] == edge and last["layer"] == layer
                and abs(int(bus.group(2)) - last["bits"][-1]) == 1):
            last["bits"].append(int(bus.group(2)))
            last["places"].append(place)
            continue
        runs.append({"edge": edge, "layer": layer, "bus": bus.group(1) if bus else name,
                     "bits": [int(bus.group(2))] if bus else [], "places": [place]})
    return runs


def label(run):
    if not run["bits"]:
        return f"``{run['bus']}``"
    return f"``{run['bus']}[{run['bits'][0]}]`` to ``[{run['bits'][-1]}]``"


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: pin_table.py ABSTRACT.lef")
    pins = sorted(pins_of(open(sys.argv[1]).read()))
    print(f"Read {len(pins)} signal pins", file=sys.stderr)

    # Print one row for each edge and layer
    rows = []
    for run in runs_of(pins):
        if rows and rows[-1]["edge"] == run["edge"] and rows[-1]["layer"] == run["layer"]:
            rows[-1]["labels"].append(label(run))
            rows[-1]["places"] += run["places"]
        else:
            rows.append({"edge": run["edge"], "layer": run["layer"], "labels": [label(run)], "places": list(run["places"])})
    print(".. list-table::\n   :header-rows: 1\n")
    for index, cell in enumerate(("Edge", "Layer", "Pins, in order", "From (um)", "To (um)", "Pitch (um)")):
        print(f"   {'*' if index == 0 else ' '} - {cell}")
    for row in rows:
        gaps = {round(b - a, 2) for a, b in zip(row["places"], row["places"][1:])}
        pitch = f"{gaps.pop():.2f}" if len(gaps) == 1 else "varies"
        cells = [row["edge"], row["layer"], ", ".join(row["labels"]),
                 f"{row['places'][0]:.2f}", f"{row['places'][-1]:.2f}", pitch]
        for index, cell in enumerate(cells):
            print(f"   {'*' if index == 0 else ' '} - {cell}")

if __name__ == "__main__":
    main()
