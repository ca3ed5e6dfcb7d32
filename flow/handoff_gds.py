# =============================================================================
# handoff_gds.py
# Block GDS with its pins drawn in metal
# =============================================================================
#
# Run as: klayout -zz -r flow/handoff_gds.py -rd gds_in=GDS -rd gds_out=GDS

import sys

import pya

# sky130 metal layers (li1, met1 to met5) and their pin and drawing types
METAL_LAYERS = [67, 68, 69, 70, 71, 72]
PIN_TYPE = 16
DRAWING_TYPE = 20

layout = pya.Layout()
layout.read(gds_in)
top = layout.top_cell()

# A pin shape that the router covered only in part leaves a stub of pin
# type alone at the die edge, and a top wire that ends there would stop
# short of metal. Each pin shape of the top cell is drawn in metal too.
copied = 0
for number in METAL_LAYERS:
    pin_layer = layout.find_layer(number, PIN_TYPE)
    if pin_layer is None:
        continue
    drawing_layer = layout.layer(number, DRAWING_TYPE)
    for shape in top.shapes(pin_layer).each():
        top.shapes(drawing_layer).insert(shape)
        copied += 1

if copied == 0:
    sys.exit("handoff_gds: no pin shapes in " + gds_in)

layout.write(gds_out)
print(f"handoff_gds: wrote {gds_out}, {copied} pin shapes drawn in metal")
