"""Writes small layouts that the strict antenna check must judge: one gate under a Metal1 plate of
about 769 times its area, alone (bad_plain), with an n-diffusion diode under the same Metal1 (good_diode),
and with the diode joined only through Via1 and Metal2 (bad_late). The kit's antenna deck passes the
third, since it counts the diode for every layer; the strict copy counts it only from Metal2.

Run with a Python that has the klayout module: python make_cases.py OUT_DIR
"""
import sys
from pathlib import Path

import klayout.db as db

ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2 = (1, 0), (5, 0), (6, 0), (8, 0), (19, 0), (10, 0)


def case(name, diode, late):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(name)

    def box(layer, x1, y1, x2, y2):
        top.shapes(layout.layer(*layer)).insert(db.DBox(x1, y1, x2, y2))

    # One n-transistor: a 1 um tall active strip crossed by 0.13 um of poly, which runs on to a contact
    # on field oxide; the gate area is 0.13 um2
    box(ACTIV, 0, 0, 2, 1)
    box(GATPOLY, 0.935, -0.4, 1.065, 1.8)
    box(GATPOLY, 0.8, 1.4, 1.2, 1.8)
    box(CONT, 0.92, 1.52, 1.08, 1.68)
    # A Metal1 plate of 0.5 x 200 um joined to the gate: 100 um2
    box(METAL1, 0.75, 1.45, 1.25, 201.45)
    if diode:
        # An n-diffusion of 1 x 1 um with its contact
        box(ACTIV, 5, 100, 6, 101)
        box(CONT, 5.42, 100.42, 5.58, 100.58)
        if late:
            # Its own Metal1 island, joined to the plate through Via1 and Metal2
            box(METAL1, 5.3, 100.3, 5.7, 100.7)
            box(VIA1, 5.41, 100.41, 5.6, 100.6)
            box(METAL1, 0.75, 100.3, 1.25, 100.7)
            box(VIA1, 0.91, 100.41, 1.1, 100.6)
            box(METAL2, 0.8, 100.3, 5.7, 100.7)
        else:
            box(METAL1, 0.75, 100.3, 5.7, 100.7)
    return layout


def main():
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    for name, diode, late in (("bad_plain", False, False), ("good_diode", True, False), ("bad_late", True, True)):
        case(name, diode, late).write(str(out / f"{name}.gds"))
        print(f"wrote {out / name}.gds")


if __name__ == "__main__":
    main()
