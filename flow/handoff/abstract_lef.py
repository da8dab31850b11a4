import argparse
import re
import sys

BLOCKED = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
SUPPLY_LAYER = "TopMetal2"


def fail(message):
    sys.exit(f"abstract: {message}")


def rect_key(layer, rect):
    return (layer,) + tuple(round(value, 3) for value in rect)


def contains(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def cut_out(rect, box):
    x1, y1, x2, y2 = rect
    bx1, by1, bx2, by2 = box
    if bx1 >= x2 or bx2 <= x1 or by1 >= y2 or by2 <= y1:
        return [rect]
    pieces = []
    if by1 > y1:
        pieces.append((x1, y1, x2, by1))
    if by2 < y2:
        pieces.append((x1, by2, x2, y2))
    low, high = max(y1, by1), min(y2, by2)
    if bx1 > x1:
        pieces.append((x1, low, bx1, high))
    if bx2 < x2:
        pieces.append((bx2, low, x2, high))
    return pieces


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("raw")
    parser.add_argument("lef")
    parser.add_argument("--keepout", nargs=4, type=float, required=True)
    parser.add_argument("--pins", required=True)
    args = parser.parse_args()

    with open(args.raw) as handle:
        lines = handle.read().splitlines()

    # port shapes of the routed top
    expected = {}
    supplies = set()
    with open(args.pins) as handle:
        for line in handle:
            name, kind, layer, *rect = line.split()
            if kind in ("POWER", "GROUND"):
                supplies.add(name)
            expected.setdefault(name, set()).add(rect_key(layer, map(float, rect)))

    macro = None
    size = None
    output = []
    port = []
    pins = {}
    pin = None
    layer = None
    index = 0
    while index < len(lines):
        line = lines[index]
        index += 1
        words = line.split()
        if line.startswith("#"):
            continue
        if words[:1] == ["MACRO"]:
            macro = words[1]
        if words[:1] == ["SIZE"]:
            size = (float(words[1]), float(words[3]))
        if words[:1] == ["PIN"]:
            pin = words[1]
            pins[pin] = []
        elif pin and words[:2] == ["END", pin]:
            pin = None
        elif pin and words[:1] == ["PORT"]:
            port = []
        elif pin and words[:1] == ["LAYER"]:
            layer = words[1]
        elif pin and words[:1] == ["RECT"]:
            shape = (layer, tuple(float(value) for value in words[1:5]))
            pins[pin].append(shape)
            port.append(shape)
            if pin in supplies:
                continue
        elif pin and pin in supplies and words == ["END"]:
            # a supply port: each strap once, without the stubs that lie on it
            kept = {shape for shape in port
                    if not any(other != shape and other[0] == shape[0] and contains(other[1], shape[1])
                               for other in port)}
            for shape_layer, rect in sorted(kept, key=lambda shape: (shape[1][1], shape[1][0])):
                output.append(f"        RECT  {' '.join(number(value) for value in rect)} ;")
        elif words[:1] == ["OBS"]:
            # obstructions are written afresh below
            while index < len(lines) and lines[index].split()[:1] != ["END"]:
                index += 1
            index += 1
            continue
        elif pin is None and macro and words == ["END", macro]:
            x1, y1, x2, y2 = args.keepout
            output.append(f"  # The monitor keep-out ({number(x1)} {number(y1)} {number(x2)} {number(y2)}) "
                          "is left open on Metal1 to TopMetal1 for the chip's monitor.")
            output.append("  OBS")
            for name in BLOCKED:
                output.append(f"    LAYER {name} ;")
                for rect in cut_out((0.0, 0.0) + size, tuple(args.keepout)):
                    output.append(f"      RECT  {' '.join(number(value) for value in rect)} ;")
            output.append("  END")
        output.append(line)

    if size is None:
        fail(f"{args.raw} has no SIZE")

    # the abstract's pins against the routed top
    faults = []
    for name, shapes in expected.items():
        written = {rect_key(layer, rect) for layer, rect in pins.get(name, [])}
        if name in supplies:
            layers = {shape[0] for shape in written}
            if layers != {SUPPLY_LAYER}:
                faults.append(f"{name} on {sorted(layers)}, not {SUPPLY_LAYER} alone")
            continue
        if written != shapes:
            faults.append(f"{name}: {sorted(written)} written, {sorted(shapes)} in the layout")
    for name in pins:
        if name not in expected:
            faults.append(f"{name} is no port of the layout")
    if faults:
        fail(f"{len(faults)} pins differ from the layout, the first: {'; '.join(faults[:3])}")

    output.insert(0, "# fmc_top abstract, written by flow/handoff/abstract.tcl and flow/handoff/abstract_lef.py "
                     "from the routed top")
    with open(args.lef, "w") as handle:
        handle.write("\n".join(output) + "\n")

    signal_layers = sorted({layer for name, shapes in pins.items() if name not in supplies for layer, _ in shapes})
    print(f"abstract: {len(pins) - len(supplies)} signal pins on {', '.join(signal_layers)}, "
          f"supplies {', '.join(sorted(supplies))} on {SUPPLY_LAYER}, obstructions on {BLOCKED[0]} to {BLOCKED[-1]} "
          f"less the keep-out")


if __name__ == "__main__":
    main()
