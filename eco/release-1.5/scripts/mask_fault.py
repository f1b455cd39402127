import sys

import klayout.db as db

POLY = (66, 20)
MET1 = (68, 20)
VIA = (68, 44)

fault, source, target = sys.argv[1:4]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
step = int(round(0.5 / layout.dbu))


def first_logic_instance():
    poly = layout.find_layer(*POLY)
    if poly is None:
        sys.exit(f"mask_fault: no poly layer in {source}")
    for instance in top.each_inst():
        cell = instance.cell
        if any(word in cell.name for word in ("decap", "fill", "tap")):
            continue
        if cell.child_cells() == 0 and not cell.shapes(poly).is_empty() and not instance.is_regular_array():
            return instance, poly
    sys.exit(f"mask_fault: no logic cell with poly of its own is placed in {source}")


# one poly shape moved
# the instance is flattened into the top cell first, so that the move touches this one placement and every
# other shape of the cell lands where it was
if fault == "poly":
    instance, poly = first_logic_instance()
    name = instance.cell.name
    box = instance.bbox()
    instance.flatten()
    shapes = [shape for shape in top.shapes(poly).each_overlapping(box)]
    if not shapes:
        sys.exit(f"mask_fault: no poly shape found after flattening {name}")
    moved = shapes[0]
    before = moved.bbox()
    moved.transform(db.Trans(step, 0))
    print(f"mask_fault: poly shape {before} of {name} at {box.p1} moved 0.5 um in x")

# one standard cell moved
elif fault == "cell":
    instance, poly = first_logic_instance()
    name = instance.cell.name
    place = instance.trans.disp
    instance.transform(db.Trans(step, 0))
    print(f"mask_fault: {name} at {place} moved 0.5 um in x")

# one met1 signal wire moved and one via cut added at its new place
elif fault == "metal":
    met1 = layout.find_layer(*MET1)
    if met1 is None:
        sys.exit(f"mask_fault: no met1 layer in {source}")
    narrow = int(round(0.2 / layout.dbu))
    wires = [shape for shape in top.shapes(met1).each() if shape.is_path() and shape.path_width <= narrow]
    if not wires:
        sys.exit(f"mask_fault: the top cell of {source} has no met1 signal wire")
    wire = wires[0]
    before = wire.bbox()
    wire.transform(db.Trans(0, step))
    center = wire.bbox().center()
    half = int(round(0.075 / layout.dbu))
    top.shapes(layout.layer(*VIA)).insert(db.Box(center.x - half, center.y - half, center.x + half, center.y + half))
    print(f"mask_fault: met1 wire {before} moved 0.5 um in y, via cut added at {center}")

else:
    sys.exit(f"mask_fault: unknown fault {fault}, expected poly, cell or metal")

layout.write(target)
print(f"mask_fault: {target}")
