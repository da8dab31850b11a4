import argparse

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--box", nargs=5, action="append", default=[], metavar=("LAYER", "X1", "Y1", "X2", "Y2"))
parser.add_argument("--text", nargs=4, action="append", default=[], metavar=("LAYER", "STRING", "X", "Y"))
parser.add_argument("--move", nargs=3, action="append", default=[], metavar=("CELL", "DX", "DY"))
args = parser.parse_args()

layout = db.Layout()
layout.read(args.source)
top = layout.top_cell()


def layer_index(layer):
    number, datatype = (int(value) for value in layer.split("/"))
    return layout.layer(number, datatype)


# all in um, in the top cell
for layer, *corners in args.box:
    box = db.DBox(*(float(value) for value in corners))
    top.shapes(layer_index(layer)).insert(box)
    print(f"{args.target}: box {box} on {layer} in {top.name}")
for layer, string, x, y in args.text:
    text = db.DText(string, db.DTrans(float(x), float(y)))
    top.shapes(layer_index(layer)).insert(text)
    print(f"{args.target}: label {text} on {layer} in {top.name}")
for name, dx, dy in args.move:
    dx, dy = float(dx), float(dy)
    instance = next((each for each in top.each_inst() if each.cell.name == name), None)
    if instance is None:
        raise SystemExit(f"gds-fault: {top.name} holds no instance of {name}")
    before = instance.dcplx_trans
    instance.transform(db.DTrans(dx, dy))
    print(f"{args.target}: {name} at {before} moved by {dx} {dy} um")

layout.write(args.target)
