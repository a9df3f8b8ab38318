#!/usr/bin/env python3
"""Picture of the antenna diodes at one SRAM macro's pin edge of a placed or routed tdec.

    python3 flow/scripts/diode_picture.py DATABASE MACRO_INSTANCE PICTURE [WIDTH_UM]

The window spans WIDTH_UM (default 240) from the macro's west edge, from 90 um below its south edge
(where its pins are) to 30 um above. The macro is grey, the diodes that the flow put at the macros
(macro_diode_*) red, the router's antenna diodes orange, the macro's signal pins blue, and every other
cell light grey; fill and taps are left out.
"""

import json
import os
import subprocess
import sys

MACRO = "#9a9a9a"
FLOW_DIODE = "#d62728"
ROUTER_DIODE = "#ff7f0e"
PIN = "#1f3fd6"
OTHER = "#d8d8d8"


def dump(database, macro_name, width, boxes_file):
    import odb
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    macro = block.findInst(macro_name)
    if macro is None:
        raise SystemExit(f"no instance {macro_name} in {database}")
    box = macro.getBBox()
    window = [box.xMin(), box.yMin() - 90 * dbu, box.xMin() + int(width * dbu), box.yMin() + 30 * dbu]
    shapes = []

    def inside(b):
        return b.xMax() > window[0] and b.xMin() < window[2] and b.yMax() > window[1] and b.yMin() < window[3]

    counts = {"flow": 0, "router": 0}
    for inst in block.getInsts():
        master = inst.getMaster()
        b = inst.getBBox()
        if not inside(b):
            continue
        if master.getType() in ("CORE_SPACER", "CORE_WELLTAP") or master.getName().startswith("sg13g2_fill"):
            continue
        if master.isBlock():
            colour = MACRO
        elif master.getName() == "sg13g2_antennanp":
            colour = FLOW_DIODE if inst.getName().startswith("macro_diode_") else ROUTER_DIODE
            counts["flow" if colour == FLOW_DIODE else "router"] += 1
        else:
            colour = OTHER
        shapes.append((colour, b.xMin(), b.yMin(), b.xMax(), b.yMax()))
    for iterm in macro.getITerms():
        net = iterm.getNet()
        if net is None or net.isSpecial():
            continue
        b = iterm.getBBox()
        if inside(b):
            shapes.append((PIN, b.xMin(), b.yMin(), b.xMax(), b.yMax()))
    with open(boxes_file, "w") as handle:
        json.dump({"window": window, "dbu": dbu, "shapes": shapes}, handle)
    print(f"{counts['flow']} flow diodes and {counts['router']} router diodes in the window", flush=True)


def draw(boxes_file, picture):
    import pya
    data = json.load(open(boxes_file))
    layout = pya.Layout()
    layout.dbu = 1.0 / data["dbu"]
    top = layout.create_cell("window")
    layers = {}
    for colour in (MACRO, OTHER, ROUTER_DIODE, FLOW_DIODE, PIN):
        layers[colour] = layout.layer(len(layers) + 1, 0)
    for colour, x0, y0, x1, y1 in data["shapes"]:
        top.shapes(layers[colour]).insert(pya.Box(x0, y0, x1, y1))
    view = pya.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for colour, index in layers.items():
        properties = pya.LayerPropertiesNode()
        properties.source = f"{layout.get_info(index).layer}/0@1"
        properties.fill_color = int(colour[1:], 16)
        properties.frame_color = 0x606060 if colour == OTHER else int(colour[1:], 16)
        properties.dither_pattern = 0
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    x0, y0, x1, y1 = (v / data["dbu"] for v in data["window"])
    view.zoom_box(pya.DBox(x0, y0, x1, y1))
    height = int(1600 * (y1 - y0) / (x1 - x0))
    view.save_image(picture, 1600, height)


def main():
    if len(sys.argv) == 6 and sys.argv[1] == "--dump":
        dump(sys.argv[2], sys.argv[3], float(sys.argv[4]), sys.argv[5])
        return
    if len(sys.argv) not in (4, 5):
        raise SystemExit(__doc__)
    database, macro_name, picture = sys.argv[1:4]
    width = sys.argv[4] if len(sys.argv) == 5 else "240"
    boxes_file = picture + ".json"
    subprocess.check_call(["openroad", "-python", "-no_splash", "-exit", os.path.abspath(__file__),
                           "--dump", database, macro_name, width, boxes_file])
    subprocess.check_call(["klayout", "-zz", "-r", os.path.abspath(__file__)],
                          env=dict(os.environ, DIODE_PICTURE_ARGS=f"{boxes_file}|{picture}"))
    os.remove(boxes_file)
    print(f"wrote {picture}")


if __name__ == "__main__":
    if os.environ.get("DIODE_PICTURE_ARGS"):
        boxes, image = os.environ["DIODE_PICTURE_ARGS"].split("|")
        draw(boxes, image)
    else:
        main()
