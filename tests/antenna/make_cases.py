#!/usr/bin/env python3
"""Small layouts for the strict antenna check, written with the layout tool's Python module.

Each holds one transistor gate whose polysilicon joins, through a contact, Metal1 and Via1, a
Metal2 plate of 40 x 40 um over a gate of 0.5 x 1 um (ratio 3,200, between the kit's limits of 200
without and 20,000 with a diode). A separate diffusion of 2 x 2 um stands beside it.

  late_diode   the diffusion joins the plate only through Via2 and Metal3, so the plate was etched
               with no diode on the gate. The kit's deck counts it protected and passes; the strict
               reading must fail it at Metal2.
  early_diode  the diffusion joins the plate at Metal1. Both readings must pass.

Usage: make_cases.py OUT_DIR  (writes late_diode.gds and early_diode.gds, top cell = case name)
"""
import os
import sys

import klayout.db as db

LAYERS = {"Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "Metal1": (8, 0), "Via1": (19, 0),
          "Metal2": (10, 0), "Via2": (29, 0), "Metal3": (30, 0)}


def box(cell, layout, layer, x1, y1, x2, y2):
    index = layout.layer(*LAYERS[layer])
    cell.shapes(index).insert(db.DBox(x1, y1, x2, y2))


def write_case(path, name, late):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell(name)
    # transistor: Activ strip crossed by a 0.5 um poly line, gate 0.5 x 1 um
    box(cell, layout, "Activ", 0.0, 0.0, 2.0, 1.0)
    box(cell, layout, "GatPoly", 0.75, -0.5, 1.25, 3.0)
    # poly pad on field oxide with a contact, Metal1 and Via1 up to the plate
    box(cell, layout, "GatPoly", 0.55, 2.0, 1.45, 3.0)
    box(cell, layout, "Cont", 0.92, 2.42, 1.08, 2.58)
    box(cell, layout, "Metal1", 0.7, 2.2, 1.3, 2.8)
    box(cell, layout, "Via1", 0.905, 2.405, 1.095, 2.595)
    box(cell, layout, "Metal2", 0.5, 2.0, 40.5, 42.0)
    # diffusion of 2 x 2 um at x = 50 um, contact and Metal1
    box(cell, layout, "Activ", 50.0, 0.0, 52.0, 2.0)
    box(cell, layout, "Cont", 50.92, 0.92, 51.08, 1.08)
    box(cell, layout, "Metal1", 50.7, 0.7, 51.3, 1.3)
    if late:
        # up to a Metal2 pad of its own, then Via2 and Metal3 across to the plate
        box(cell, layout, "Via1", 50.905, 0.905, 51.095, 1.095)
        box(cell, layout, "Metal2", 50.5, 0.5, 51.5, 1.5)
        box(cell, layout, "Via2", 50.905, 0.905, 51.095, 1.095)
        box(cell, layout, "Metal3", 39.5, 0.7, 51.3, 1.3)
        box(cell, layout, "Metal3", 39.5, 0.7, 40.1, 3.3)
        box(cell, layout, "Via2", 39.705, 2.905, 39.895, 3.095)
    else:
        # Metal1 across to a Via1 under the plate
        box(cell, layout, "Metal1", 39.5, 0.7, 51.3, 1.3)
        box(cell, layout, "Metal1", 39.5, 0.7, 40.1, 3.3)
        box(cell, layout, "Via1", 39.705, 2.905, 39.895, 3.095)
    layout.write(path)


def main():
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    write_case(os.path.join(out, "late_diode.gds"), "late_diode", True)
    write_case(os.path.join(out, "early_diode.gds"), "early_diode", False)


if __name__ == "__main__":
    main()
