import pya

# GDS layers of Metal1 to TopMetal1 and the vias between them
RESTRICTED = {8: "Metal1", 19: "Via1", 10: "Metal2", 29: "Via2", 30: "Metal3", 49: "Via3",
              50: "Metal4", 66: "Via4", 67: "Metal5", 125: "TopVia1", 126: "TopMetal1"}
KEEPOUT_UM = (879.0, 1078.0, 1179.0, 1378.0)

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
keepout = pya.Region(pya.DBox(*KEEPOUT_UM).to_itype(layout.dbu))

faults = []
checked = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer not in RESTRICTED:
        continue
    checked += 1
    shapes = pya.Region(top.begin_shapes_rec_overlapping(index, keepout.bbox()))
    inside = (shapes & keepout).merged()
    if not inside.is_empty():
        box = inside.bbox().to_dtype(layout.dbu)
        faults.append(f"{RESTRICTED[info.layer]} ({info.layer}/{info.datatype}): "
                      f"{inside.count()} polygons, {inside.area() * layout.dbu ** 2:.3f} um2 within {box}")

with open(report, "w") as handle:
    handle.write(f"{gds}: top cell {top.name}, keep-out {KEEPOUT_UM} um\n")
    handle.write(f"{checked} layers of Metal1 to TopMetal1 and their vias checked, flat through every cell\n")
    handle.writelines(line + "\n" for line in faults)
    handle.write(f"layers with shapes inside the keep-out: {len(faults)}\n")
print(f"keep-out check of the GDS: {len(faults)} layers with shapes inside")
if faults:
    raise SystemExit(1)
