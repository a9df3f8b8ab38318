#!/usr/bin/env python3
"""Picture of a placed or routed tdec, coloured by unit."""

import json
import os
import subprocess
import sys

UNITS = [
    ("u_core0", "#d62728"), ("u_core1", "#ff7f0e"), ("u_demapper", "#1f77b4"),
    ("u_reestimator", "#17becf"), ("u_xbar", "#2ca02c"), ("u_ingest", "#9467bd"),
    ("u_output", "#8c564b"), ("u_sequencer", "#e377c2"), ("u_ring", "#bcbd22"),
    ("u_cfg_sync", "#bcbd22"),
]
MACRO_COLOUR = "#7f7f7f"
OTHER_COLOUR = "#c7c7c7"


def dump(database, boxes_file):
    import odb
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    die = block.getDieArea()
    shapes = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER", "CORE_WELLTAP") or master.getName().startswith("sg13g2_fill"):
            continue
        box = inst.getBBox()
        name = inst.getName()
        if master.isBlock():
            colour = MACRO_COLOUR
        else:
            colour = OTHER_COLOUR
            for prefix, unit_colour in UNITS:
                if prefix in name.split("/")[0] or name.startswith(prefix) or ("." + prefix) in name.split("/")[0]:
                    colour = unit_colour
                    break
        shapes.append((colour, box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    with open(boxes_file, "w") as handle:
        json.dump({"die": [die.xMin(), die.yMin(), die.xMax(), die.yMax()],
                   "dbu": block.getDbUnitsPerMicron(), "shapes": shapes}, handle)


def draw(boxes_file, picture):
    import pya
    data = json.load(open(boxes_file))
    layout = pya.Layout()
    layout.dbu = 1.0 / data["dbu"]
    top = layout.create_cell("tdec")
    layers = {}
    for colour, x0, y0, x1, y1 in data["shapes"]:
        if colour not in layers:
            layers[colour] = layout.layer(len(layers) + 1, 0)
        top.shapes(layers[colour]).insert(pya.Box(x0, y0, x1, y1))
    outline = layout.layer(100, 0)
    top.shapes(outline).insert(pya.Box(*data["die"]))
    view = pya.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for colour, index in list(layers.items()) + [("#000000", outline)]:
        properties = pya.LayerPropertiesNode()
        properties.source = f"{layout.get_info(index).layer}/0@1"
        properties.fill_color = int(colour[1:], 16)
        properties.frame_color = int(colour[1:], 16)
        properties.dither_pattern = 0 if colour != "#000000" else 1
        properties.width = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    view.save_image(picture, 1600, 420)


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "--draw":
        draw(sys.argv[2], sys.argv[3])
        return
    if len(sys.argv) == 4 and sys.argv[1] == "--dump":
        dump(sys.argv[2], sys.argv[3])
        return
    database, picture = sys.argv[1], sys.argv[2]
    boxes_file = picture + ".json"

    # Dump the instance boxes inside OpenROAD, then draw them in KLayout
    print(f"reading {database}", flush=True)
    subprocess.check_call(["openroad", "-python", "-no_splash", "-exit", os.path.abspath(__file__),
                           "--dump", database, boxes_file])
    print(f"drawing {picture}", flush=True)
    subprocess.check_call(["klayout", "-zz", "-r", os.path.abspath(__file__)],
                          env=dict(os.environ, LAYOUT_PICTURE_ARGS=f"{boxes_file}|{picture}"))
    os.remove(boxes_file)


if __name__ == "__main__":
    if os.environ.get("LAYOUT_PICTURE_ARGS"):
        boxes, image = os.environ["LAYOUT_PICTURE_ARGS"].split("|")
        draw(boxes, image)
    else:
        main()
