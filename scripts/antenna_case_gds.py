#!/usr/bin/env python3
"""Write the bad input of the stricter antenna check: one gate whose Metal1 antenna reaches a
diode only through Metal2.

Usage: $PYTHON_EXE antenna_case_gds.py OUT.gds

A 0.13 x 2 um gate (0.26 um2) takes its poly through one contact to a 20 x 20 um Metal1 plate,
a ratio of about 1,540 on Metal1 against the kit's limit of 200 without a diode. The plate reaches
a 1 x 1 um n-diffusion only through two vias and a Metal2 strap, the way a driver's output is often
joined to the net on a higher metal. The kit's deck counts the diode for the whole net and holds
the gate to the limit with a diode, so it passes; the stricter check must report Ant.b on Metal1.
Layers are the kit's drawing layers (Activ 1, GatPoly 5, Cont 6, Metal1 8, Metal2 10, Via1 19).
"""
import sys

import klayout.db as kdb

LAYERS = {"activ": 1, "gatpoly": 5, "cont": 6, "metal1": 8, "metal2": 10, "via1": 19}


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_case")

    def box(layer, x1, y1, x2, y2):
        index = layout.layer(LAYERS[layer], 0)
        top.shapes(index).insert(kdb.DBox(x1, y1, x2, y2))

    # The transistor: Activ crossed by GatPoly, whose end widens to a contact pad on the field
    box("activ", 0.0, 0.0, 1.0, 2.0)
    box("gatpoly", 0.435, -0.3, 0.565, 4.2)
    box("gatpoly", 0.2, 4.2, 0.8, 4.8)
    box("cont", 0.42, 4.42, 0.58, 4.58)
    # The antenna: a Metal1 plate over the contact
    box("metal1", 0.0, 4.0, 20.0, 24.0)
    # Up to Metal2 and down again, far from the gate, to a contacted n-diffusion
    box("via1", 19.0, 4.5, 19.19, 4.69)
    box("metal2", 18.5, 4.0, 40.0, 5.2)
    box("via1", 39.0, 4.5, 39.19, 4.69)
    box("metal1", 38.5, 4.0, 40.5, 5.2)
    box("cont", 39.42, 4.42, 39.58, 4.58)
    box("activ", 39.0, 4.0, 40.0, 5.0)

    layout.write(sys.argv[1])


if __name__ == "__main__":
    main()
