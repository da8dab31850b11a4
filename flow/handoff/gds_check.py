import pya

# GDS layers of Metal1 to TopMetal1 and the vias between them
RESTRICTED = {8: "Metal1", 19: "Via1", 10: "Metal2", 29: "Via2", 30: "Metal3", 49: "Via3",
              50: "Metal4", 66: "Via4", 67: "Metal5", 125: "TopVia1", 126: "TopMetal1"}
NAMES = {**RESTRICTED, 133: "TopVia2", 134: "TopMetal2"}

# cell, where it must be placed, how often
EXPECTED = [
    ("fmc_part", "fmc_top", 4),
    ("RM_IHPSG13_1P_256x32_c2_bm_bist", "fmc_top", 2),
    ("RM_IHPSG13_1P_256x64_c2_bm_bist", "fmc_part", 5),
]

keepout_um = [float(value) for value in keepout.split()]
faults = []
lines = []

layout = pya.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    faults.append(f"does not read: {error}")
tops = layout.top_cells() if not faults else []
lines.append(f"{gds}: {len(tops)} top cells ({', '.join(cell.name for cell in tops)})")
if [cell.name for cell in tops] != ["fmc_top"]:
    faults.append("the top cell must be fmc_top alone")

if tops:
    top = tops[0]
    for name, parent, count in EXPECTED:
        cell = layout.cell(name)
        holder = layout.cell(parent)
        if cell is None or holder is None:
            faults.append(f"{name} is missing")
            continue
        placed = sum(1 for inst in holder.each_inst() if inst.cell_index == cell.cell_index())
        shapes = sum(cell.shapes(index).size() for index in layout.layer_indexes())
        children = cell.child_cells()
        lines.append(f"{name}: {placed} in {parent}, {shapes} shapes and {children} child cells of its own")
        if placed != count:
            faults.append(f"{name} is placed {placed} times in {parent}, not {count}")
        if shapes + children == 0:
            faults.append(f"{name} is empty, its layout is not merged")

    # layers, with a name where the kit's metal stack has one
    infos = sorted((layout.get_info(index).layer, layout.get_info(index).datatype) for index in layout.layer_indexes())
    lines.append(f"{len(infos)} layers: " + ", ".join(
        f"{layer}/{datatype}" + (f" {NAMES[layer]}" if layer in NAMES and datatype == 0 else "")
        for layer, datatype in infos))

    # nothing from Metal1 to TopMetal1 in the keep-out, flat through every cell
    keepout_box = pya.DBox(*keepout_um).to_itype(layout.dbu)
    region = pya.Region(keepout_box)
    checked = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in RESTRICTED:
            continue
        checked += 1
        inside = (pya.Region(top.begin_shapes_rec_overlapping(index, keepout_box)) & region).merged()
        if not inside.is_empty():
            box = inside.bbox().to_dtype(layout.dbu)
            faults.append(f"keep-out holds {inside.count()} polygons on {RESTRICTED[info.layer]} "
                          f"({info.layer}/{info.datatype}) within {box}")
    lines.append(f"keep-out {' '.join(f'{value:g}' for value in keepout_um)} um: {checked} layers of Metal1 to "
                 "TopMetal1 and their vias checked")

lines.extend(f"FAIL {fault}" for fault in faults)
lines.append(f"gds: {'FAIL' if faults else 'PASS'}, {len(faults)} faults")
with open(report, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
if faults:
    raise SystemExit(1)
