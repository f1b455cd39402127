import sys

import klayout.db as db

source, target = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()

# met1 to met4: pin shapes (datatype 16) become drawn metal (20) too, so that abutting wires reach them
copied = 0
for layer in (68, 69, 70, 71):
    pin = layout.find_layer(layer, 16)
    if pin is None:
        continue
    drawn = layout.layer(layer, 20)
    for shape in top.shapes(pin).each():
        top.shapes(drawn).insert(shape.polygon)
        copied += 1

if copied == 0:
    sys.exit(f"gds_pins: no pin shapes on met1 to met4 in {source}")
layout.write(target)
print(f"gds_pins: {copied} pin shapes copied to drawn metal, {target}")
