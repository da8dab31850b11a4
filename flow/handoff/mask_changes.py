import argparse
import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

KIT_TECH = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech")

# routing and cut layers of the kit's layer map, every datatype of them
METAL = {8: "Metal1", 19: "Via1", 10: "Metal2", 29: "Via2", 30: "Metal3", 49: "Via3", 50: "Metal4",
         66: "Via4", 67: "Metal5", 125: "TopVia1", 126: "TopMetal1", 133: "TopVia2", 134: "TopMetal2"}

# Base layers, which a metal-only change must leave as they are: the front end below Metal1, the
# non-metal masks above it, and the marker layers that steer DRC, LVS and extraction. A layer in
# neither table fails as well when it differs, since its class is unknown.
BASE = {
    # wells, buried layers and implants
    31: "NWell", 46: "PWell", 257: "isoNWell", 32: "nBuLay", 131: "nBuLayCut", 127: "INLDPWL",
    7: "nSD", 14: "pSD", 15: "NLDB", 45: "PLDB", 112: "NLDD", 113: "PLDD",
    114: "NExt", 115: "PExt", 116: "NExtHV", 117: "PExtHV", 44: "ThickGateOx",
    # active, gate, bipolar and resistor layers
    1: "Activ", 5: "GatPoly", 13: "BasPoly", 3: "BiWind", 33: "EmWind", 55: "EmPoly", 35: "DeepCo",
    28: "SalBlock", 128: "PolyRes", 40: "Substrate",
    # contact
    6: "Cont",
    # capacitor and passivation
    36: "MIM", 129: "Vmim", 9: "Passiv", 41: "dfpad",
    # markers
    16: "DigiBnd", 24: "RES", 25: "SRAM", 26: "TRANS", 27: "IND", 39: "EdgeSeal", 60: "DigiSub",
    99: "Recog", 63: "TEXT", 189: "prBoundary",
}

POLYGONS = db.Shapes.SPolygons | db.Shapes.SBoxes | db.Shapes.SPaths
PLACES = 5
ORIENTATIONS = {"N": (0, False), "W": (1, False), "S": (2, False), "E": (3, False),
                "FN": (2, True), "FW": (1, True), "FS": (0, True), "FE": (3, True)}


def fail(message):
    sys.exit(f"mask-changes: {message}")


def kit_names(lyp, layer_map):
    names = {}
    for entry in ElementTree.parse(lyp).getroot().iter("properties"):
        source = re.match(r"(\d+)/(\d+)", entry.findtext("source") or "")
        if source and entry.findtext("name"):
            names[(int(source.group(1)), int(source.group(2)))] = entry.findtext("name")

    # the tables above against the kit
    numbered = {}
    for (number, _), name in names.items():
        numbered.setdefault(number, name.split(".")[0])
    wrong = [f"{number} is {numbered.get(number, 'not in the kit')}, not {name}"
             for number, name in {**METAL, **BASE}.items() if numbered.get(number) != name]
    routing = set()
    with open(layer_map) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 4 and not line.startswith("#") and re.search(r"\b(NET|VIA)\b", words[1]):
                routing.add(int(words[2]))
    if routing != set(METAL):
        wrong.append(f"the layer map routes on {sorted(routing)}, not on {sorted(METAL)}")
    if wrong:
        fail(f"layer tables differ from the kit: {'; '.join(wrong)}")
    return names


def layer_class(number):
    if number in METAL:
        return "metal"
    return "base" if number in BASE else "other"


def layer_name(names, layer):
    if layer in names:
        return names[layer]
    known = {**METAL, **BASE}.get(layer[0])
    return f"{known}.{layer[1]}" if known else "unnamed"


def shapes_of(layout, cell, index, region=None, depth=None):
    if region is None:
        iterator = layout.begin_shapes(cell, index)
    else:
        iterator = db.RecursiveShapeIterator(layout, cell, index, region, False)
    if depth is not None:
        iterator.max_depth = depth
    iterator.shape_flags = POLYGONS
    return iterator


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
    def __init__(self, base, new, top):
        self.full = [db.Layout(True), db.Layout(True)]
        self.rest = [db.Layout(True), db.Layout(True)]
        for layouts in (self.full, self.rest):
            layouts[0].read(base)
            layouts[1].read(new)
        for path, layout in zip((base, new), self.full):
            tops = [cell.name for cell in layout.top_cells()]
            if tops != [top]:
                fail(f"{path} has the top cells {tops}, not {top} alone")
        if self.full[0].dbu != self.full[1].dbu:
            fail(f"database units differ, {self.full[0].dbu} and {self.full[1].dbu} um")
        self.dbu = self.full[0].dbu
        self.top = top
        self.layers = sorted({(info.layer, info.datatype) for layout in self.full
                              for info in (layout.get_info(index) for index in layout.layer_indexes())})
        self.same = {}
        self.keys = {}

    def index(self, layout, layer):
        return layout.layer(layer[0], layer[1])

    # instance keys of one cell, by child
    def placed(self, side, name):
        if (side, name) not in self.keys:
            cell = self.full[side].cell(name)
            children = collections.defaultdict(collections.Counter)
            for instance in cell.each_inst() if cell else []:
                children[instance.cell.name][instance_key(instance)] += 1
            self.keys[(side, name)] = None if cell is None else children
        return self.keys[(side, name)]

    # a cell is the same in both when its own polygons, its instances and all its children are
    def is_same(self, name):
        if name not in self.same:
            cells = [layout.cell(name) for layout in self.full]
            same = None not in cells and self.placed(0, name) == self.placed(1, name)
            for layer in self.layers if same else []:
                regions = [db.Region(shapes_of(layout, cell, self.index(layout, layer), depth=0))
                           for layout, cell in zip(self.full, cells)]
                if not (regions[0] ^ regions[1]).is_empty():
                    same = False
                    break
            if same:
                same = all(self.is_same(child) for child in self.placed(0, name))
            self.same[name] = same
        return self.same[name]

    # Cells whose every placement is matched in the other layout, from the top down. Only inside
    # these may instances common to both be left out, since elsewhere a child that is the same in
    # both can still be drawn in other places.
    def aligned_cells(self):
        aligned = {self.top}
        for index in self.full[0].each_cell_top_down():
            name = self.full[0].cell(index).name
            cells = [layout.cell(name) for layout in self.full]
            if name == self.top or None in cells:
                continue
            parents = {layout.cell(parent).name for layout, each in zip(self.full, cells)
                       for parent in each.each_parent_cell()}
            if parents <= aligned and all(self.placed(0, parent).get(name) == self.placed(1, parent).get(name)
                                          for parent in parents):
                aligned.add(name)
        return aligned

    def cut_common(self):
        removed = 0
        for name in self.aligned_cells():
            if name != self.top and self.is_same(name):
                continue
            cells = [layout.cell(name) for layout in self.rest]
            grouped = [instances_by_key(cell) for cell in cells]
            for key, base_instances in grouped[0].items():
                new_instances = grouped[1].get(key, [])
                common = min(len(base_instances), len(new_instances))
                if common and self.is_same(key[0]):
                    for instance in base_instances[:common] + new_instances[:common]:
                        instance.delete()
                    removed += common
        return removed

    # one pass over the tiles: each task is its inputs and the expression of its result
    def tiled(self, threads, tile_um, tasks):
        processor = db.TilingProcessor()
        processor.threads = threads
        processor.dbu = self.dbu
        processor.tile_size(tile_um, tile_um)
        results = {}
        for number, (key, (inputs, expression)) in enumerate(tasks.items()):
            for name, source in inputs.items():
                processor.input(f"{name}{number}", source)
            results[key] = db.Region()
            processor.output(f"out{number}", results[key])
            processor.queue(f"_output(out{number}, {expression.format(number)})")
        processor.execute("mask change list")
        for region in results.values():
            region.merge()
        return results

    def xor(self, threads, tile_um, flat):
        layouts = self.full if flat else self.rest
        tasks = {}
        for layer in self.layers:
            sides = [shapes_of(layout, layout.cell(self.top), self.index(layout, layer)) for layout in layouts]
            tasks[layer] = ({"a": sides[0], "b": sides[1]}, "a{0} ^ b{0}")
        found = self.tiled(threads, tile_um, tasks)
        if flat:
            return found

        # where the common part covers a difference of the rest, the flat masks agree
        tasks = {}
        for layer, region in found.items():
            if region.is_empty():
                continue
            area = db.Region(region.bbox())
            sides = [shapes_of(layout, layout.cell(self.top), self.index(layout, layer), area) for layout in self.full]
            tasks[layer] = ({"found": region, "a": sides[0], "b": sides[1]}, "found{0} - ((found{0} & a{0}) & b{0})")
        found.update(self.tiled(threads, tile_um, tasks))
        return found


def read_placements(path, master):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not components:
        fail(f"{path} has no UNITS or COMPONENTS section")
    placements = {}
    for name, x, y, orientation in re.findall(
            rf"^\s*- (\S+) {re.escape(master)}\s+\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;",
            components.group(1), re.M):
        if orientation not in ORIENTATIONS:
            fail(f"{path}: {name} has the orientation {orientation}")
        placements[name] = (int(x) / int(units.group(1)), int(y) / int(units.group(1)), orientation)
    if not placements:
        fail(f"{path} places no {master}")
    return placements


# each placement's box, from the partition's own boundary
def placement_boxes(pair, placements, master):
    layout = pair.full[0]
    cell = layout.cell(master)
    if cell is None:
        fail(f"the top holds no cell {master}")
    boundary = db.Region(shapes_of(layout, cell, layout.layer(189, 4), depth=0)).bbox()
    if boundary.empty():
        fail(f"{master} has no prBoundary (189/4)")
    boundary = boundary.to_dtype(pair.dbu)
    boxes = {}
    for name, (x, y, orientation) in placements.items():
        rotation, mirror = ORIENTATIONS[orientation]
        placed = db.DCplxTrans(1.0, 90.0 * rotation, mirror, 0.0, 0.0) * boundary
        boxes[name] = placed.moved(x - placed.left, y - placed.bottom)
    return boxes


# the partition's instances in each GDS against the DEF
def check_placements(pair, boxes, master):
    faults = []
    for side, layout in zip(("base", "new"), pair.full):
        cell = layout.cell(master)
        boundary = db.Region(shapes_of(layout, cell, layout.layer(189, 4), depth=0)).bbox().to_dtype(pair.dbu)
        placed = [instance.dcplx_trans * boundary for instance in layout.cell(pair.top).each_inst()
                  if instance.cell.name == master]
        unmatched = [str(box) for box in placed if box not in boxes.values()]
        if len(placed) != len(boxes) or unmatched:
            faults.append(f"FAIL the {side} GDS places {master} {len(placed)} times, "
                          + (f"at {' '.join(unmatched)} where the DEF does not" if unmatched
                             else f"the DEF {len(boxes)} times"))
    return faults


def places(region, dbu):
    return " ".join(str(polygon.bbox().to_dtype(dbu)) for polygon in list(region.each())[:PLACES])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("new")
    parser.add_argument("--top", required=True)
    parser.add_argument("--list", required=True)
    parser.add_argument("--partitions", metavar="DEF", help="the top's DEF; changes must lie in its partitions")
    parser.add_argument("--partition-cell", default="fmc_part")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=400.0, help="tile edge in um")
    parser.add_argument("--flat", action="store_true", help="XOR the whole flattened layouts")
    parser.add_argument("--layers", default=os.path.join(KIT_TECH, "sg13g2.lyp"))
    parser.add_argument("--layer-map", default=os.path.join(KIT_TECH, "sg13g2.map"))
    args = parser.parse_args()

    inputs = [args.base, args.new, args.layers, args.layer_map] + ([args.partitions] if args.partitions else [])
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing:
        fail(f"no file {' '.join(missing)}")

    start = time.time()
    names = kit_names(args.layers, args.layer_map)
    pair = Pair(args.base, args.new, args.top)
    lines = [f"mask change list of {args.top}", f"base {os.path.abspath(args.base)}",
             f"new  {os.path.abspath(args.new)}"]
    faults = []
    boxes = None
    if args.partitions:
        placements = read_placements(args.partitions, args.partition_cell)
        boxes = placement_boxes(pair, placements, args.partition_cell)
        faults += check_placements(pair, boxes, args.partition_cell)
        lines.append(f"{args.partition_cell} placed by {os.path.abspath(args.partitions)}:")
        lines += [f"  {name} {placements[name][2]} {box}" for name, box in sorted(boxes.items())]
        inside = db.Region()
        for box in boxes.values():
            inside.insert(box.to_itype(pair.dbu))

    removed = 0 if args.flat else pair.cut_common()
    found = pair.xor(args.threads, args.tile, args.flat)

    rows = []
    for layer, region in found.items():
        if region.is_empty():
            continue
        name = layer_name(names, layer)
        kind = layer_class(layer[0])
        area = region.area() * pair.dbu ** 2
        row = f"{name:<20} {layer[0]:>3}/{layer[1]:<3} {kind:<6} {region.count():>9} {area:>13.3f}"
        if kind != "metal":
            faults.append(f"FAIL {kind} layer {name} ({layer[0]}/{layer[1]}) differs: {region.count()} polygons, "
                          f"{area:.3f} um2, at {places(region, pair.dbu)}")
        if boxes is not None:
            outside = region - inside
            outside_area = outside.area() * pair.dbu ** 2
            row += f" {outside.count():>9} {outside_area:>13.3f}"
            if not outside.is_empty():
                faults.append(f"FAIL {name} ({layer[0]}/{layer[1]}) differs outside the partitions: "
                              f"{outside.count()} polygons, {outside_area:.3f} um2, at {places(outside, pair.dbu)}")
        rows.append(row)

    how = "flattened" if args.flat else f"flattened, {removed} instances common to both left out before the XOR"
    lines.append(f"{len(pair.layers)} layers compared, {how}, text labels not compared, "
                 f"{time.time() - start:.0f} s on {args.threads} threads")
    lines.append("")
    header = f"{'layer':<20} {'gds':<7} {'class':<6} {'polygons':>9} {'area_um2':>13}"
    if boxes is not None:
        header += f" {'outside':>9} {'outside_um2':>13}"
    lines += [header] + rows + faults
    if rows:
        lines.append("changed: " + ", ".join(" ".join(row.split()[:2]) for row in rows))
    changed = f"{len(rows)} {'layer' if len(rows) == 1 else 'layers'} changed"
    if faults:
        lines.append(f"mask-changes: FAIL, {changed}, {len(faults)} {'fault' if len(faults) == 1 else 'faults'}")
    elif rows:
        where = ", none outside the partitions" if boxes is not None else ""
        lines.append(f"mask-changes: PASS, {changed}, metal and via layers alone{where}")
    else:
        lines.append("mask-changes: PASS, no layer changed")

    os.makedirs(os.path.dirname(os.path.abspath(args.list)), exist_ok=True)
    with open(args.list, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
