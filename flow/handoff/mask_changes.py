"""Layers on which an ECO's GDS differs from its base, by XOR of the flattened top cell.

usage: python3 mask_changes.py BASE.gds ECO.gds --report FILE [--threads N]

A metal-only ECO may change Metal1 to TopMetal2 and Via1 to TopVia2, every datatype of them (drawing, pin,
text, fill and the rest). Every other layer is a base layer and must not change: the front-end layers below
Metal1 (wells, Activ, GatPoly, implants, Cont and the other device layers), and also the few that are no
metal but lie higher or mark the layout (MIM, Passiv, prBoundary, TEXT, Recog), because a metal-only ECO
has no reason to touch them either. Names come from the kit's layer properties. Polygons are compared,
merged, over the whole hierarchy. Labels are listed, but do not stop the check, since no mask is made from
them. The exit status is 1 when a base layer differs.
"""
import argparse
import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

METAL_STACK = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2",
               "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"}
KIT_LAYERS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
LISTED_PLACES = 5


def kit_layer_names(path):
    names = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        source = re.match(r"(\d+)/(\d+)", entry.findtext("source") or "")
        if source and entry.findtext("name"):
            names[(int(source.group(1)), int(source.group(2)))] = entry.findtext("name")
    return names


def instance_key(instance):
    array = instance.cell_inst
    trans = array.cplx_trans if array.is_complex() else array.trans
    return (instance.cell.name, str(trans), str(array.a), str(array.b), array.na, array.nb)


def instances_by_key(cell):
    grouped = collections.defaultdict(list)
    for instance in cell.each_inst():
        grouped[instance_key(instance)].append(instance)
    return grouped


class Pair:
    """The base and ECO layouts, read twice: once as they are, once to be cut down to their differences."""

    def __init__(self, base_path, eco_path):
        self.full = [db.Layout(True), db.Layout(True)]
        self.rest = [db.Layout(True), db.Layout(True)]
        for layouts in (self.full, self.rest):
            layouts[0].read(base_path)
            layouts[1].read(eco_path)
        tops = [[cell.name for cell in layout.top_cells()] for layout in self.full]
        if len(tops[0]) != 1 or tops[0] != tops[1]:
            sys.exit(f"mask-changes: the two files need one and the same top cell, not {tops[0]} and {tops[1]}")
        if self.full[0].dbu != self.full[1].dbu:
            sys.exit(f"mask-changes: database units differ, {self.full[0].dbu} and {self.full[1].dbu} um")
        self.top = tops[0][0]
        self.layers = sorted({(info.layer, info.datatype) for layout in self.full
                              for info in (layout.get_info(index) for index in layout.layer_indexes())})
        self.same = {}

    def index(self, layout, layer):
        return layout.layer(layer[0], layer[1])

    # a cell is the same in both when its own shapes, its instances and all its children are
    def is_same(self, name):
        if name not in self.same:
            cells = [layout.cell(name) for layout in self.full]
            same = None not in cells
            if same:
                for layer in self.layers:
                    shapes = [cell.shapes(self.index(layout, layer)) for cell, layout in zip(cells, self.full)]
                    labels = [sorted(str(shape.text) for shape in each.each(db.Shapes.STexts)) for each in shapes]
                    if labels[0] != labels[1] or not (db.Region(shapes[0]) ^ db.Region(shapes[1])).is_empty():
                        same = False
                        break
            if same:
                grouped = [instances_by_key(cell) for cell in cells]
                same = ({key: len(value) for key, value in grouped[0].items()}
                        == {key: len(value) for key, value in grouped[1].items()}
                        and all(self.is_same(key[0]) for key in grouped[0]))
            self.same[name] = same
        return self.same[name]

    # Instances placed alike in both, of children that are the same in both, are removed from the copies,
    # since they draw the same shapes on both sides. Where those shapes cover a difference of the rest,
    # the merged masks agree, and differences() takes such places out again.
    def cut_common(self):
        removed = 0
        for base_cell in self.rest[0].each_cell():
            eco_cell = self.rest[1].cell(base_cell.name)
            if eco_cell is None or (base_cell.name != self.top and self.is_same(base_cell.name)):
                continue
            grouped = [instances_by_key(base_cell), instances_by_key(eco_cell)]
            for key, base_instances in grouped[0].items():
                eco_instances = grouped[1].get(key, [])
                common = min(len(base_instances), len(eco_instances))
                if common and self.is_same(key[0]):
                    for instance in base_instances[:common] + eco_instances[:common]:
                        instance.delete()
                    removed += common
        return removed

    def differences(self, layer, threads, tile_um):
        processor = db.TilingProcessor()
        processor.threads = threads
        processor.dbu = self.rest[0].dbu
        processor.tile_size(tile_um, tile_um)
        for name, layout in zip("ab", self.rest):
            processor.input(name, layout.cell(self.top).begin_shapes_rec(self.index(layout, layer)))
        found = db.Region()
        processor.output("found", found)
        processor.queue("_output(found, a ^ b)")
        processor.execute(f"xor {layer[0]}/{layer[1]}")
        found.merge()
        if found.is_empty():
            return found

        # where the common part covers a difference, the merged masks agree
        covered = [db.Region(db.RecursiveShapeIterator(layout, layout.cell(self.top), self.index(layout, layer),
                                                       found, False)) for layout in self.full]
        return (found - (covered[0] & covered[1])).merged()

    def label_changes(self, layer):
        labels = []
        for layout in self.rest:
            iterator = layout.cell(self.top).begin_shapes_rec(self.index(layout, layer))
            iterator.shape_flags = db.Shapes.STexts
            found = collections.Counter()
            while not iterator.at_end():
                text = iterator.shape().text.transformed(iterator.trans())
                found[(text.string, text.x, text.y)] += 1
                iterator.next()
            labels.append(found)
        return sum(((labels[0] - labels[1]) + (labels[1] - labels[0])).values())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("eco")
    parser.add_argument("--report", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=500.0, help="tile edge in um")
    parser.add_argument("--layers", default=KIT_LAYERS, help="the kit's layer properties")
    args = parser.parse_args()

    missing = [path for path in (args.base, args.eco, args.layers) if not os.path.isfile(path)]
    if missing:
        sys.exit(f"mask-changes: no file {' '.join(missing)}")

    start = time.time()
    names = kit_layer_names(args.layers)
    pair = Pair(args.base, args.eco)
    removed = pair.cut_common()

    rows = []
    faults = []
    for layer in pair.layers:
        name = names.get(layer, "unknown")
        metal = name.split(".")[0] in METAL_STACK
        found = pair.differences(layer, args.threads, args.tile)
        labels = pair.label_changes(layer)
        if found.is_empty() and not labels:
            continue
        area = found.area() * pair.rest[0].dbu ** 2
        rows.append(f"{name:<22} {layer[0]:>3}/{layer[1]:<3} {'metal' if metal else 'base':<6} "
                    f"{found.count():>9} {area:>12.3f} {labels:>7}")
        if not metal and not found.is_empty():
            places = [str(polygon.bbox().to_dtype(pair.rest[0].dbu)) for polygon in found.each()][:LISTED_PLACES]
            faults.append(f"FAIL base layer {name} ({layer[0]}/{layer[1]}) differs: {found.count()} polygons, "
                          f"{area:.3f} um2, first at {' '.join(places)}")

    lines = [f"base {args.base}", f"eco  {args.eco}",
             f"top cell {pair.top}, {len(pair.layers)} layers compared, {removed} instances common to both "
             f"left out, {time.time() - start:.0f} s on {args.threads} threads", "",
             f"{'layer':<22} {'gds':<7} {'class':<6} {'polygons':>9} {'area_um2':>12} {'labels':>7}"]
    lines += rows + faults
    if faults:
        lines.append(f"mask-changes: FAIL, {len(faults)} base layers differ, {len(rows)} layers in all")
    else:
        lines.append(f"mask-changes: PASS, {len(rows)} layers differ, no base layer")
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
