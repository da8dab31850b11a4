"""One transistor whose gate takes a long Metal1 wire and no diode, for the antenna check's fault case.

usage: python3 wire_on_gate.py OUT.gds WIRE_UM (0 for the short wire of the clean case)
"""
import sys

import klayout.db as db

out, wire_um = sys.argv[1], float(sys.argv[2])

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("wire_on_gate")


def draw(layer, datatype, left, bottom, right, top_edge):
    index = layout.layer(layer, datatype)
    top.shapes(index).insert(db.DBox(left, bottom, right, top_edge))


# nmos: 1.0 um wide, 0.13 um long, so 0.13 um2 of gate
draw(1, 0, 0.0, 0.0, 1.2, 1.0)
draw(5, 0, 0.535, -0.18, 0.665, 1.6)

# poly pad on field oxide with its contact, and the Metal1 landing
draw(5, 0, 0.34, 1.3, 0.86, 1.82)
draw(6, 0, 0.52, 1.48, 0.68, 1.64)
draw(8, 0, 0.44, 1.40, 0.76, 1.72)

# the antenna: 0.2 um of Metal1 by WIRE_UM, ratio 200 is reached at 130 um
if wire_um > 0:
    draw(8, 0, 0.44, 1.52, 0.76 + wire_um, 1.72)

layout.write(out)
print(f"{out}: gate 0.13 um2, Metal1 wire {wire_um:g} um")
