import collections
import sys

import klayout.db as db

gds_path, figures_path = sys.argv[1], sys.argv[2]

# sky130 metal layers, and the datatypes of drawn shapes, pins and labels
METALS = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
DRAWN, PIN, LABEL = 20, 16, 5

failures = 0


def check(text, passed):
    global failures
    print(("pass " if passed else "FAIL ") + text)
    if not passed:
        failures += 1


database = {}
masters = {}
ports = {}
supplies = []
with open(figures_path) as figures:
    for line in figures:
        fields = line.split()
        if not fields:
            continue
        if fields[0] in ("design", "size", "instances"):
            database[fields[0]] = fields[1:]
        elif fields[0] == "master":
            masters[fields[1]] = int(fields[2])
        elif fields[0] == "port":
            ports[fields[1]] = (fields[3], [float(value) for value in fields[4:8]])
        elif fields[0] == "supply":
            supplies.append(fields[1])

layout = db.Layout()
layout.read(gds_path)
tops = [cell.name for cell in layout.top_cells()]
check(f"top cells {' '.join(tops)} (database {database['design'][0]})", tops == database["design"])
top = layout.top_cell()

# outline and cells
width, height = (float(value) for value in database["size"])
box = top.dbbox()
check(f"bounding box {box.width():.3f} x {box.height():.3f} um at ({box.left:.3f}, {box.bottom:.3f}) "
      f"(database {width:.3f} x {height:.3f})",
      abs(box.width() - width) < 0.0005 and abs(box.height() - height) < 0.0005 and box.left == 0 and box.bottom == 0)
empty = [cell.name for cell in layout.each_cell() if cell.is_empty()]
check(f"cells {layout.cells()}, empty {len(empty)} {' '.join(empty[:5])}", not empty)

# one placement for each instance of the database, by cell
counts = collections.Counter(instance.cell.name for instance in top.each_inst())
differing = [f"{name} {counts.get(name, 0)}/{count}"
             for name, count in masters.items() if counts.get(name, 0) != count]
placed = sum(counts[name] for name in masters)
check(f"instances {placed} of {int(database['instances'][0])} in {len(masters)} cells, "
      f"differing {len(differing)} {' '.join(differing[:5])}", not differing)

# a label of each port's name inside its pin, and the pin drawn as metal too
labels = collections.defaultdict(list)
for name, number in METALS.items():
    label_layer = layout.find_layer(number, LABEL)
    if label_layer is None:
        continue
    for shape in top.shapes(label_layer).each():
        if shape.is_text():
            labels[shape.text.string].append((name, shape.text.trans.disp.x * layout.dbu,
                                              shape.text.trans.disp.y * layout.dbu))
drawn = {}
for name, number in METALS.items():
    index = layout.find_layer(number, DRAWN)
    drawn[name] = db.Region(top.shapes(index)) if index is not None else db.Region()
unlabelled = []
undrawn = []
for name, (layer, (x0, y0, x1, y1)) in ports.items():
    if not any(where[0] == layer and x0 <= where[1] <= x1 and y0 <= where[2] <= y1 for where in labels[name]):
        unlabelled.append(name)
    shape = db.Region(db.DBox(x0, y0, x1, y1).to_itype(layout.dbu))
    if not (shape - drawn[layer].interacting(shape)).is_empty():
        undrawn.append(name)
check(f"port labels {len(ports) - len(unlabelled)} of {len(ports)} {' '.join(unlabelled[:5])}", not unlabelled)
check(f"port shapes covered by drawn metal {len(ports) - len(undrawn)} of {len(ports)} {' '.join(undrawn[:5])}",
      not undrawn)
missing = [name for name in supplies if not labels[name]]
check(f"supply labels {' '.join(name for name in supplies if labels[name])}", not missing)

sys.exit(1 if failures else 0)
