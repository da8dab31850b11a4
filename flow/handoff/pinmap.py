#!/usr/bin/env python3
import argparse
import csv
import fnmatch
import re
import sys
from pathlib import Path

SCRIPT = "flow/handoff/pinmap.py"
COPIES = ("u_part_nw", "u_part_ne", "u_part_sw", "u_part_se")
EDGES = {(0, 1): "north", (0, -1): "south", (1, 0): "east", (-1, 0): "west"}

# top ports by interface; their budgets are those of the top's constraints
TOP_GROUPS = (
    ("compare", ("cmp_*",)),
    ("sequencer", ("seq_*", "dec_*")),
    ("bus", ("ahb_*", "fab_rst_n")),
    ("reset", ("vec_rst_n",)),
    ("clock", ("vec_clk", "fab_clk")),
    ("scan", ("scan_*",)),
)

# partition pins that the flat check holds to no budget
PART_UNBUDGETED = (
    ("clock", "input", ("clk",)),
    ("scan", "input", ("scan_en", "scan_mode", "scan_in*")),
    ("scan", "output", ("scan_out*",)),
)

# DEF orientations as (x, y) -> (a x + b y, c x + d y)
ORIENTATIONS = {
    "N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0),
}


class PinMapError(Exception):
    pass


def turn(orientation, x, y):
    if orientation not in ORIENTATIONS:
        raise PinMapError(f"unknown orientation {orientation}")
    a, b, c, d = ORIENTATIONS[orientation]
    return a * x + b * y, c * x + d * y


def section(text, name, path):
    found = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\b", text, re.M | re.S)
    if not found:
        raise PinMapError(f"{path}: no {name} section")
    return int(found.group(1)), found.group(2)


def statements(body, path, name):
    words = re.findall(r"[()]|[^\s()]+", body)
    result = []
    current = []
    for word in words:
        if word == ";":
            result.append(current)
            current = []
        else:
            current.append(word)
    if current:
        raise PinMapError(f"{path}: {name} ends without ';' after {' '.join(current[:4])}")
    return result


def point(words, at, path, what):
    if words[at:at + 4:3] != ["(", ")"] or len(words) < at + 4:
        raise PinMapError(f"{path}: {what}: expected ( x y ) at '{' '.join(words[at:at + 4])}'")
    try:
        return int(words[at + 1]), int(words[at + 2]), at + 4
    except ValueError:
        raise PinMapError(f"{path}: {what}: coordinates '{words[at + 1]} {words[at + 2]}' are no integers")


def parse_pin(words, path):
    if len(words) < 2 or words[0] != "-":
        raise PinMapError(f"{path}: pin statement '{' '.join(words[:4])}' does not start with '- name'")
    pin = {"name": words[1], "special": False, "ports": []}
    at = 2
    while at < len(words):
        if words[at] != "+":
            raise PinMapError(f"{path}: pin {pin['name']}: expected '+' at '{words[at]}'")
        key = words[at + 1] if at + 1 < len(words) else ""
        at += 2
        if key in ("NET", "DIRECTION", "USE"):
            pin[key.lower()] = words[at]
            at += 1
        elif key == "SPECIAL":
            pin["special"] = True
        elif key == "PORT":
            pin["ports"].append({"shapes": [], "place": None})
        elif key == "LAYER":
            if not pin["ports"]:
                pin["ports"].append({"shapes": [], "place": None})
            layer = words[at]
            at += 1
            if words[at] == "MASK":
                at += 2
            x1, y1, at = point(words, at, path, f"pin {pin['name']}")
            x2, y2, at = point(words, at, path, f"pin {pin['name']}")
            pin["ports"][-1]["shapes"].append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        elif key in ("FIXED", "PLACED", "COVER"):
            if not pin["ports"]:
                pin["ports"].append({"shapes": [], "place": None})
            x, y, at = point(words, at, path, f"pin {pin['name']}")
            pin["ports"][-1]["place"] = (x, y, words[at])
            turn(words[at], 0, 0)
            at += 1
        else:
            raise PinMapError(f"{path}: pin {pin['name']}: cannot read '+ {key}'")
    return pin


def read_def(path, placed_macro=None):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise PinMapError(f"{path}: {error.strerror}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise PinMapError(f"{path}: no UNITS or no rectangular DIEAREA")
    layout = {"units": int(units.group(1)), "die": tuple(int(value) for value in die.groups()), "pins": []}

    count, body = section(text, "PINS", path)
    found = statements(body, path, "PINS")
    if len(found) != count:
        raise PinMapError(f"{path}: PINS declares {count} pins and holds {len(found)}")
    for words in found:
        pin = parse_pin(words, path)
        if pin["special"] or pin.get("use") in ("POWER", "GROUND"):
            continue
        if pin.get("direction") not in ("INPUT", "OUTPUT"):
            raise PinMapError(f"{path}: pin {pin['name']} has direction {pin.get('direction')}")
        ports = pin["ports"]
        if len(ports) != 1 or len(ports[0]["shapes"]) != 1 or not ports[0]["place"]:
            raise PinMapError(f"{path}: pin {pin['name']} is not one placed rectangle")
        layout["pins"].append(pin)

    if placed_macro:
        _, body = section(text, "COMPONENTS", path)
        layout["copies"] = {}
        for name, x, y, orientation in re.findall(
                rf"^\s*- (\S+) {placed_macro} \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;", body, re.M):
            turn(orientation, 0, 0)
            layout["copies"][name] = (int(x), int(y), orientation)
    return layout


def shape(pin):
    layer, x1, y1, x2, y2 = pin["ports"][0]["shapes"][0]
    x, y, orientation = pin["ports"][0]["place"]
    corners = [turn(orientation, cx, cy) for cx, cy in ((x1, y1), (x2, y2))]
    xs = [x + cx for cx, _ in corners]
    ys = [y + cy for _, cy in corners]
    return layer, (min(xs), min(ys), max(xs), max(ys))


def edge(box, die, path, name):
    sides = []
    if box[0] == die[0]:
        sides.append("west")
    if box[2] == die[2]:
        sides.append("east")
    if box[1] == die[1]:
        sides.append("south")
    if box[3] == die[3]:
        sides.append("north")
    if len(sides) != 1:
        raise PinMapError(f"{path}: pin {name} touches {len(sides)} die edges ({', '.join(sides) or 'none'})")
    return sides[0]


def group_of(name, direction, groups, path):
    found = [label for label, way, patterns in groups
             if way in (None, direction) and any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
    if len(found) != 1:
        raise PinMapError(f"{path}: pin {name} ({direction.lower()}) has "
                          + ("no budget group" if not found else f"several budget groups: {', '.join(found)}"))
    return found[0]


def read_flat(folder, modes, corners):
    groups = None
    margins = {}
    for mode in modes:
        for corner in corners:
            session = Path(folder) / f"{mode}_{corner}"
            table = session / "budget_groups.tsv"
            try:
                with open(table) as handle:
                    rows = list(csv.DictReader(handle, delimiter="\t"))
                lines = (session / "items.txt").read_text().splitlines()
            except OSError as error:
                raise PinMapError(f"{error.filename}: {error.strerror}")
            found = []
            for row in rows:
                try:
                    budget = float(row["budget"])
                    cut = float(row["cut"])
                    patterns = tuple(row["pins"].split())
                    found.append((row["group"], row["direction"], patterns, budget))
                except (KeyError, TypeError, ValueError):
                    raise PinMapError(f"{table}: cannot read row {row}")
                if row["direction"] not in ("in", "out") or not patterns:
                    raise PinMapError(f"{table}: cannot read row {row}")
                if cut != 0.0:
                    raise PinMapError(f"{table}: budgets were cut by {cut} ns for a test")
            if not found:
                raise PinMapError(f"{table}: no budget group")
            if groups is not None and found != groups:
                raise PinMapError(f"{table}: budget groups differ from those of the first session")
            groups = found

            if "done" not in lines:
                raise PinMapError(f"{session / 'items.txt'}: the session did not finish")
            items = {}
            for line in lines:
                key = line.split(" ", 1)[0]
                items[key] = line
            for copy in COPIES:
                short = copy.rsplit("_", 1)[1]
                for group, direction, _, budget in groups:
                    key = f"flat-{mode}-{corner}-{short}-{group}-{direction}"
                    if key not in items:
                        raise PinMapError(f"{session / 'items.txt'}: no item {key}")
                    figures = re.search(r" at (\S+) against (-?[0-9.]+) \(margin (-?[0-9.]+)\)", items[key])
                    if not figures:
                        raise PinMapError(f"{session / 'items.txt'}: no margin in '{items[key]}'")
                    pin, against, margin = figures.group(1), float(figures.group(2)), float(figures.group(3))
                    if abs(against - budget) > 0.0005:
                        raise PinMapError(f"{session / 'items.txt'}: {key} is held to {against}, not {budget}")
                    least = margins.get((copy, group, direction))
                    if least is None or margin < least[0]:
                        margins[(copy, group, direction)] = (margin, mode, corner, pin)
    return groups, margins


def microns(value, units):
    return f"{value / units:.3f}"


def write_csv(path, header, columns, rows):
    with open(path, "w", newline="") as handle:
        handle.write(f"# {header}\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(columns)
        writer.writerows(rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--part-def", required=True)
    parser.add_argument("--flat", required=True)
    parser.add_argument("--modes", default="func shift")
    parser.add_argument("--corners", default="slow fast")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    modes = options.modes.split()
    corners = options.corners.split()
    header = (f"generated by {SCRIPT} from {options.top_def}, {options.part_def} and the flat timing in "
              f"{options.flat} ({', '.join(modes)}; {', '.join(corners)}); do not edit")

    top = read_def(options.top_def, placed_macro="fmc_part")
    part = read_def(options.part_def)
    groups, margins = read_flat(options.flat, modes, corners)

    if sorted(top["copies"]) != sorted(COPIES):
        raise PinMapError(f"{options.top_def}: fmc_part is placed as {', '.join(sorted(top['copies'])) or 'nothing'}, "
                          f"not as {', '.join(COPIES)}")

    # top ports
    top_groups = [(label, None, patterns) for label, patterns in TOP_GROUPS]
    port_rows = []
    for pin in sorted(top["pins"], key=lambda pin: pin["name"]):
        layer, box = shape(pin)
        units = top["units"]
        port_rows.append([pin["name"], pin["direction"].lower(),
                          group_of(pin["name"], pin["direction"], top_groups, options.top_def),
                          edge(box, top["die"], options.top_def, pin["name"]), layer,
                          microns((box[0] + box[2]) / 2, units), microns((box[1] + box[3]) / 2, units)])

    # partition pins in their own frame and in each copy
    part_groups = [(f"{group}-{direction}", "INPUT" if direction == "in" else "OUTPUT", patterns)
                   for group, direction, patterns, _ in groups]
    part_groups += [(label, way.upper(), patterns) for label, way, patterns in PART_UNBUDGETED]
    die = part["die"]
    scale = top["units"] / part["units"]
    pin_rows = []
    for pin in sorted(part["pins"], key=lambda pin: pin["name"]):
        layer, box = shape(pin)
        side = edge(box, die, options.part_def, pin["name"])
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        row = [pin["name"], pin["direction"].lower(),
               group_of(pin["name"], pin["direction"], part_groups, options.part_def), side, layer,
               microns(centre[0], part["units"]), microns(centre[1], part["units"])]
        for copy in COPIES:
            x, y, orientation = top["copies"][copy]
            corners_placed = [turn(orientation, cx, cy) for cx in (die[0], die[2]) for cy in (die[1], die[3])]
            offset_x = x - min(cx for cx, _ in corners_placed) * scale
            offset_y = y - min(cy for _, cy in corners_placed) * scale
            px, py = turn(orientation, *centre)
            outward = {"north": (0, 1), "south": (0, -1), "east": (1, 0), "west": (-1, 0)}[side]
            row += [EDGES[turn(orientation, *outward)],
                    microns(offset_x + px * scale, top["units"]), microns(offset_y + py * scale, top["units"])]
        pin_rows.append(row)

    # budgets with the least margin of each copy
    budget_rows = []
    for group, direction, patterns, budget in groups:
        row = [f"{group}-{direction}", direction, " ".join(patterns), f"{budget:.3f}"]
        row += [f"{margins[(copy, group, direction)][0]:.3f}" for copy in COPIES]
        least = min(((margins[(copy, group, direction)], copy) for copy in COPIES), key=lambda item: item[0][0])
        (margin, mode, corner, pin), copy = least
        row += [f"{margin:.3f}", copy, mode, corner, pin]
        budget_rows.append(row)

    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    write_csv(out / "fmc_top_ports.csv", header,
              ["port", "direction", "group", "edge", "layer", "x_um", "y_um"], port_rows)
    placed_columns = [f"{copy}_{column}" for copy in COPIES for column in ("edge", "x_um", "y_um")]
    write_csv(out / "fmc_part_pins.csv", header,
              ["pin", "direction", "group", "edge", "layer", "x_um", "y_um"] + placed_columns, pin_rows)
    write_csv(out / "fmc_part_budgets.csv", header,
              ["group", "direction", "pins", "budget_ns"] + [f"{copy}_margin_ns" for copy in COPIES]
              + ["least_margin_ns", "least_copy", "least_mode", "least_corner", "least_pin"], budget_rows)

    # summary
    lines = [header, ""]
    for title, rows, labels in (
            (f"fmc_top: {len(port_rows)} signal ports", port_rows, [label for label, _ in TOP_GROUPS]),
            (f"fmc_part: {len(pin_rows)} signal pins, in its own frame", pin_rows,
             list(dict.fromkeys(label for label, _, _ in part_groups)))):
        lines.append(title)
        layout = "%-7s" + " %9s" * (len(labels) + 1)
        lines.append(layout % ("edge", *labels, "total"))
        for side in ("north", "south", "east", "west"):
            counts = [sum(1 for row in rows if row[3] == side and row[2] == label) for label in labels]
            if sum(counts):
                lines.append(layout % (side, *counts, sum(counts)))
        lines.append("")
    lines.append("fmc_part copies: " + ", ".join(
        f"{copy} at ({microns(x, top['units'])}, {microns(y, top['units'])}) {orientation}"
        for copy, (x, y, orientation) in sorted(top["copies"].items(), key=lambda item: COPIES.index(item[0]))))
    lines.append("")
    lines.append("partition budgets and the least margin of each copy (ns), over every mode and corner")
    layout = "%-9s %7s" + " %7s" * len(COPIES) + "  %s"
    lines.append(layout % ("group", "budget", *(copy.rsplit("_", 1)[1] for copy in COPIES), "least at"))
    for row in budget_rows:
        lines.append(layout % (row[0], row[3], *row[4:8], f"{row[9]}, {row[10]} {row[11]}, {row[12]}"))
    (out / "pins.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines[2:]))


if __name__ == "__main__":
    try:
        main()
    except PinMapError as error:
        print(f"pinmap: {error}", file=sys.stderr)
        sys.exit(1)
