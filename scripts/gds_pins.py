"""Copy the top cell's pin shapes onto the drawing datatype of their metal.

The layout stream writes block pins on the pin datatype only, so KLayout's DRC and the
extraction would not see them as metal. Usage: gds_pins.py IN.gds OUT.gds
"""
import sys

import klayout.db as db

# SG13G2 metals: GDS layer, drawing datatype 0, pin datatype 2
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
          "TopMetal1": 126, "TopMetal2": 134}
DRAWING = 0
PIN = 2

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
copied = 0
for name, number in METALS.items():
    pin_layer = layout.find_layer(number, PIN)
    if pin_layer is None:
        continue
    pins = db.Region(top.shapes(pin_layer))
    drawing = db.Region(top.shapes(layout.layer(number, DRAWING)))
    missing = pins - drawing
    top.shapes(layout.layer(number, DRAWING)).insert(pins)
    copied += pins.count()
    print(f"{name}: {pins.count()} pin shapes, {missing.count()} not yet drawn")
layout.write(sys.argv[2])
print(f"gds_pins: {copied} pin shapes copied to the drawing datatype")
