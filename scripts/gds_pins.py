#!/usr/bin/env python3
# Pin shapes as drawn metal

import sys

import klayout.db as db

# sky130 layer numbers of li1 and met1 to met5, with their pin and drawing datatypes
METAL_LAYERS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20

gds_path = sys.argv[1]
layout = db.Layout()
layout.read(gds_path)
top = layout.top_cell()

# Copy the top cell's pin shapes of each metal to its drawing layer
copied = 0
for name, number in METAL_LAYERS.items():
    pin_layer = layout.find_layer(number, PIN_DATATYPE)
    if pin_layer is None:
        continue
    drawing_layer = layout.layer(number, DRAWING_DATATYPE)
    pins = db.Region(top.shapes(pin_layer))
    top.shapes(drawing_layer).insert(pins)
    print(f"gds_pins: {pins.count()} {name} pin shapes copied to {number}/{DRAWING_DATATYPE}")
    copied += pins.count()

if copied == 0:
    print(f"gds_pins: FAIL, no pin shapes on datatype {PIN_DATATYPE} in {gds_path}")
    sys.exit(1)
layout.write(gds_path)
print(f"gds_pins: wrote {gds_path}")
