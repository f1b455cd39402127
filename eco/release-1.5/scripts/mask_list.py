import argparse
import collections
import os
import re
import sys
import time

import klayout.db as db

METAL = {"mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4", "via4", "met5"}
METAL_PURPOSES = {"drawing", "pin", "label"}


class Failure(Exception):
    pass


def layer_names(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise Failure(f"cannot read the layer names, {error}")
    names = {}
    for name, layer, datatype in re.findall(r"<name>([\w.]+) - (\d+)/(\d+)</name>", text):
        names[(int(layer), int(datatype))] = name
    if not names:
        raise Failure(f"no layer names parsed from {path}")
    return names


def layer_class(name):
    if name is None:
        return "unknown"
    base, _, purpose = name.partition(".")
    if base in METAL and purpose in METAL_PURPOSES:
        return "metal"
    return "base"


def shape_key(shape):
    polygon = shape.polygon
    if polygon is not None:
        return polygon
    if shape.is_text():
        return shape.text
    return str(shape)


def instance_key(instance, names):
    if instance.is_complex():
        place = str(instance.cplx_trans)
    else:
        trans = instance.trans
        place = (trans.rot, trans.is_mirror(), trans.disp.x, trans.disp.y)
    array = None
    if instance.is_regular_array():
        array = (instance.a.x, instance.a.y, instance.b.x, instance.b.y, instance.na, instance.nb)
    return (names[instance.cell_index], place, array)


def instance_size(key):
    array = key[2]
    return array[4] * array[5] if array else 1


class Side:
    def __init__(self, path):
        if not os.path.isfile(path):
            raise Failure(f"no such file {path}")
        self.path = path
        self.layout = db.Layout()
        try:
            self.layout.read(path)
        except RuntimeError as error:
            raise Failure(f"cannot read {path}, {error}")
        tops = self.layout.top_cells()
        if len(tops) != 1:
            raise Failure(f"{path} has {len(tops)} top cells, one is expected")
        self.top = tops[0]
        self.cells = {cell.name: cell for cell in self.layout.each_cell()}
        names = {cell.cell_index(): cell.name for cell in self.layout.each_cell()}
        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            self.layers[(info.layer, info.datatype)] = index

        # own shapes and instances of every cell
        self.shapes = {}
        self.instances = {}
        for name, cell in self.cells.items():
            self.shapes[name] = {}
            for layer, index in self.layers.items():
                if cell.shapes(index).is_empty():
                    continue
                self.shapes[name][layer] = collections.Counter(shape_key(shape) for shape in cell.shapes(index).each())
            self.instances[name] = collections.Counter(instance_key(instance, names) for instance in cell.each_inst())

        # flat shape count per cell and layer, and placements of each cell in the top
        children = {}
        for name, instances in self.instances.items():
            children[name] = collections.Counter()
            for key, number in instances.items():
                children[name][key[0]] += number * instance_size(key)
        self.flat = {}
        for index in self.layout.each_cell_bottom_up():
            name = names[index]
            counts = collections.Counter({layer: sum(shapes.values()) for layer, shapes in self.shapes[name].items()})
            for child, number in children[name].items():
                for layer, count in self.flat[child].items():
                    counts[layer] += count * number
            self.flat[name] = counts
        self.placements = collections.Counter({self.top.name: 1})
        for index in self.layout.each_cell_top_down():
            name = names[index]
            for child, number in children[name].items():
                self.placements[child] += self.placements[name] * number

    def instance_box(self, key):
        name, place, array = key
        if isinstance(place, str):
            trans = db.ICplxTrans.from_s(place)
        else:
            trans = db.ICplxTrans(db.Trans(place[0], place[1], place[2], place[3]))
        index = self.cells[name].cell_index()
        if array:
            instance = db.CellInstArray(index, trans, db.Vector(array[0], array[1]), db.Vector(array[2], array[3]), array[4], array[5])
        else:
            instance = db.CellInstArray(index, trans)
        return instance.bbox(self.layout)

    def drawn(self, layer, windows):
        index = self.layers.get(layer)
        if index is None:
            return db.Region(), collections.Counter()
        polygons = db.Region(db.RecursiveShapeIterator(self.layout, self.top, index, windows, False)) & windows
        texts = collections.Counter()
        iterator = db.RecursiveShapeIterator(self.layout, self.top, index, windows, False)
        iterator.shape_flags = db.Shapes.STexts
        while not iterator.at_end():
            texts[str(iterator.shape().text.transformed(iterator.trans()))] += 1
            iterator.next()
        return polygons, texts


def compare(old, new, names):
    if old.top.name != new.top.name:
        raise Failure(f"top cell {old.top.name} in the old layout, {new.top.name} in the new")
    if abs(old.layout.dbu - new.layout.dbu) > 1e-12:
        raise Failure(f"database unit {old.layout.dbu} in the old layout, {new.layout.dbu} in the new")

    top = old.top.name
    counts = collections.defaultdict(lambda: [0, 0])
    windows = collections.defaultdict(db.Region)
    unmeasured = collections.defaultdict(set)
    instance_changes = []
    cell_notes = []

    # shapes and instances of the cells both layouts hold
    for name in sorted(set(old.cells) & set(new.cells)):
        old_placed = old.placements[name]
        new_placed = new.placements[name]
        changed_layers = set()
        for layer in set(old.shapes[name]) | set(new.shapes[name]):
            before = old.shapes[name].get(layer, collections.Counter())
            after = new.shapes[name].get(layer, collections.Counter())
            if before == after:
                continue
            removed = before - after
            added = after - before
            counts[layer][0] += sum(removed.values()) * old_placed
            counts[layer][1] += sum(added.values()) * new_placed
            changed_layers.add(layer)
            if name == top:
                for key in list(removed) + list(added):
                    box = key.bbox() if hasattr(key, "bbox") else None
                    if box is None:
                        unmeasured[layer].add(name)
                    else:
                        windows[layer].insert(box.enlarged(10))

        removed = old.instances[name] - new.instances[name]
        added = new.instances[name] - old.instances[name]
        for side, changes, placed, column in ((old, removed, old_placed, 0), (new, added, new_placed, 1)):
            for key, number in changes.items():
                layers_drawn = side.flat[key[0]]
                for layer, count in layers_drawn.items():
                    counts[layer][column] += count * number * instance_size(key) * placed
                    changed_layers.add(layer)
                    if name == top:
                        windows[layer].insert(side.instance_box(key).enlarged(10))
                instance_changes.append(("removed" if column == 0 else "added", name, key, number, layers_drawn))

        if name != top and changed_layers and (old_placed or new_placed):
            for layer in changed_layers:
                unmeasured[layer].add(name)
            cell_notes.append(f"cell {name} differs, placed {old_placed} times in the old layout and {new_placed} in the new")

    # drawn area in the windows around every change
    # a layer counts as changed only where its drawn area or texts differ, because a routing via on a cell pin adds
    # an li1 square inside the pin and leaves the li1 mask as it was; a changed cell below the top is not measured
    # and counts as changed
    rows = []
    for layer in sorted(counts):
        removed, added = counts[layer]
        if removed == 0 and added == 0:
            continue
        area = None
        text_change = 0
        if not unmeasured[layer]:
            window = windows[layer].merged()
            old_polygons, old_texts = old.drawn(layer, window)
            new_polygons, new_texts = new.drawn(layer, window)
            area = (old_polygons ^ new_polygons).area() * old.layout.dbu ** 2
            text_change = sum(((old_texts - new_texts) + (new_texts - old_texts)).values())
        changed = area is None or area > 0 or text_change > 0
        rows.append({
            "layer": layer,
            "name": names.get(layer),
            "class": layer_class(names.get(layer)),
            "old": old.flat[top][layer],
            "new": new.flat[top][layer],
            "removed": removed,
            "added": added,
            "area": area,
            "texts": text_change,
            "changed": changed,
        })
    return rows, instance_changes, cell_notes


def layer_label(row):
    return f"{row['name'] or 'unknown'} {row['layer'][0]}/{row['layer'][1]}"


def report(old, new, names, rows, instance_changes, cell_notes, seconds):
    lines = [
        f"old: {old.path}",
        f"new: {new.path}",
        f"top cell {old.top.name}, {len(old.cells)} cells in the old layout and {len(new.cells)} in the new",
        "",
        f"{'layer':<16} {'gds':>7} {'class':<8} {'old':>9} {'new':>9} {'removed':>8} {'added':>8} {'xor um2':>10}  mask",
    ]
    for row in rows:
        area = "n/a" if row["area"] is None else f"{row['area']:.3f}"
        if row["changed"]:
            mask = "changed" if row["texts"] == 0 else f"changed, {row['texts']} texts"
        else:
            mask = "same drawn area"
        gds = f"{row['layer'][0]}/{row['layer'][1]}"
        lines.append(f"{row['name'] or 'unknown':<16} {gds:>7} {row['class']:<8} {row['old']:>9} {row['new']:>9} "
                     f"{row['removed']:>8} {row['added']:>8} {area:>10}  {mask}")
    if not rows:
        lines.append("(no layer differs)")

    by_cell = collections.defaultdict(lambda: [0, 0, None])
    details = []
    for action, parent, key, number, layers_drawn in instance_changes:
        base = sorted(names.get(layer) or f"unknown {layer[0]}/{layer[1]}" for layer in layers_drawn if layer_class(names.get(layer)) != "metal")
        entry = by_cell[(parent, key[0])]
        entry[0 if action == "removed" else 1] += number * instance_size(key)
        entry[2] = ", ".join(base) or "none"
        place = key[1] if isinstance(key[1], str) else f"r{key[1][0] * 90}{' m' if key[1][1] else ''} {key[1][2]},{key[1][3]}"
        count = f" x{number}" if number > 1 else ""
        details.append(f"  {action} in {parent}: {key[0]} {place}{count}")
    lines.append("")
    total = sum(removed + added for removed, added, _ in by_cell.values())
    lines.append(f"instances changed: {total}")
    if by_cell:
        lines.append(f"  {'parent':<10} {'cell':<36} {'removed':>8} {'added':>8}  base layers drawn")
    for (parent, cell), (removed, added, base) in sorted(by_cell.items()):
        lines.append(f"  {parent:<10} {cell:<36} {removed:>8} {added:>8}  {base}")
    lines.extend(cell_notes)

    changed = [row for row in rows if row["changed"]]
    unexpected = [row for row in changed if row["class"] != "metal"]
    lines.append("")
    footer = [f"run time {seconds:.1f} s"]
    if unexpected:
        listed = ", ".join(layer_label(row) for row in unexpected)
        footer.append(f"mask_list: FAIL, {len(changed)} layers changed, {len(unexpected)} not metal ({listed})")
    else:
        footer.append(f"mask_list: PASS, {len(changed)} layers changed, all metal")
    placed = ["every changed instance:"] + details + [""] if details else []
    return lines + footer, lines + placed + footer, not unexpected


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("report")
    parser.add_argument("--layers", default=os.path.join(os.environ.get("PDK_ROOT", ""), "sky130A/libs.tech/klayout/tech/sky130A.lyp"))
    arguments = parser.parse_args()

    start = time.time()
    try:
        names = layer_names(arguments.layers)
        old = Side(arguments.old)
        new = Side(arguments.new)
        rows, instance_changes, cell_notes = compare(old, new, names)
        summary, full, passed = report(old, new, names, rows, instance_changes, cell_notes, time.time() - start)
    except Failure as error:
        summary = full = [f"mask_list: FAIL, {error}"]
        passed = False

    os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
    with open(arguments.report, "w") as stream:
        stream.write("\n".join(full) + "\n")
    print("\n".join(summary))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
