"""A copy of a GDS with one shape of one layer moved, for the mask change list's fault cases.

usage: python3 mask_fault.py BASE.gds OUT.gds --layer L/D --by DX,DY [--cell NAME]

The top cell's own first shape on the layer is moved. When the top cell has none there, the first single
instance in the top cell whose cell (named NAME, if given) has one gets a copy of that cell with the shape
moved, so the other instances of the cell stay as they are.
"""
import argparse

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("base")
parser.add_argument("out")
parser.add_argument("--layer", required=True)
parser.add_argument("--by", required=True, help="offset in um, x,y")
parser.add_argument("--cell")
args = parser.parse_args()

layout = db.Layout(True)
layout.read(args.base)
top = layout.top_cell()
number, datatype = (int(value) for value in args.layer.split("/"))
index = layout.find_layer(number, datatype)
if index is None:
    raise SystemExit(f"mask-fault: {args.base} has no layer {args.layer}")
offset = db.DTrans(*(float(value) for value in args.by.split(","))).to_itype(layout.dbu)


def first_shape(cell):
    return next(iter(cell.shapes(index).each(db.Shapes.SAll - db.Shapes.STexts)), None)


shape = first_shape(top)
if shape is not None:
    where = f"{top.name}'s own shape"
else:
    instance = next((instance for instance in top.each_inst()
                     if not instance.is_regular_array() and args.cell in (None, instance.cell.name)
                     and first_shape(instance.cell) is not None), None)
    if instance is None:
        raise SystemExit(f"mask-fault: no instance in {top.name} has a shape of its own on {args.layer}")
    original = instance.cell
    copy = layout.cell(layout.add_cell(f"{original.name}_moved"))
    copy.copy_shapes(original)
    copy.copy_instances(original)
    instance.cell_index = copy.cell_index()
    shape = first_shape(copy)
    where = f"a shape of {original.name} at {instance.dcplx_trans.disp} in {top.name}, in a copy for that instance alone"

before = shape.dbbox()
shape.transform(offset)
layout.write(args.out)
print(f"{args.out}: {args.layer} {before} moved by {args.by} um, {where}")
