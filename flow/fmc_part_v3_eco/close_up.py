# close-up of the used spares of release 3.1, framed in red on the routed partition's GDS
# run as: klayout -b -r close_up.py -rd gds=.. -rd def_file=.. -rd lef=.. -rd used=.. -rd layers=.. -rd png=..
import re
import pya

sizes = {}
with open(lef) as handle:
    macro = None
    for line in handle:
        found = re.match(r"\s*MACRO (\S+)", line)
        if found:
            macro = found.group(1)
        found = re.match(r"\s*SIZE ([\d.]+) BY ([\d.]+)", line)
        if found and macro:
            sizes[macro] = (float(found.group(1)), float(found.group(2)))

used = [line.split()[0] for line in open(used) if line.strip() and not line.startswith("#")]

places = {}
with open(def_file) as handle:
    text = handle.read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
for name in used:
    found = re.search(r"- %s (\S+)\s+\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)" % re.escape(name), text)
    if not found:
        raise SystemExit("close_up: %s is not placed in the DEF" % name)
    master, x, y, orient = found.groups()
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    places[name] = pya.DBox(int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height)

# the used spares' extent, with a margin
margin = 20.0
area = [min(box.left for box in places.values()) - margin, min(box.bottom for box in places.values()) - margin,
        max(box.right for box in places.values()) + margin, max(box.top for box in places.values()) + margin]

view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(layers)
view.max_hier()
view.zoom_box(pya.DBox(*area))

# the routing layers and the cells' outlines only
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = bool(re.match(r"(Metal[1-5]|TopMetal1|prBoundary)\b", properties.name or ""))
    view.set_layer_properties(layer, properties)
    layer.next()

# a marker lasts as long as its object
markers = []
for name, box in places.items():
    marker = pya.Marker(view)
    markers.append(marker)
    marker.set(box.enlarged(0.6, 0.6))
    marker.color = 0xFF2020
    marker.frame_color = 0xFF2020
    marker.line_width = 4
    marker.dither_pattern = 1
width = 1600
view.save_image(png, width, int(width * (area[3] - area[1]) / (area[2] - area[0])))
print("close_up: %d used spares framed in %s" % (len(places), png))
