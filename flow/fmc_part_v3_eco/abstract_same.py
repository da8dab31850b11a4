"""Compare two LEF abstracts of a block, shape for shape.

    abstract_same.py BASE_LEF NEW_LEF

Each macro is read as its size, origin, class and site, each pin as its
direction, use and set of shapes by layer, and the obstructions as a set of
shapes by layer. The order in which pins and shapes are written does not
count. Exit 0 where both give the same abstract, 1 with the differences.
"""
import re
import sys


def statements(path):
    with open(path) as handle:
        for line in handle:
            words = line.split("#")[0].replace(";", " ").split()
            if words:
                yield words


def read(path):
    macros = {}
    macro = pin = None
    layer = None
    section = None
    for words in statements(path):
        key = words[0]
        if key == "END":
            if pin is not None and words[1:] == [pin]:
                pin = None
            elif macro is not None and words[1:] == [macro]:
                macro = None
            elif len(words) == 1:
                section = None
            continue
        if key == "MACRO":
            macro = words[1]
            macros[macro] = {"head": {}, "pins": {}, "obs": set()}
            continue
        if macro is None:
            continue
        entry = macros[macro]
        if key == "PIN":
            pin = words[1]
            entry["pins"][pin] = {"head": {}, "shapes": set()}
        elif key in ("PORT", "OBS"):
            section = key
            layer = None
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            rect = (layer,) + tuple(float(value) for value in words[1:5])
            if section == "OBS":
                entry["obs"].add(rect)
            elif pin is not None and section == "PORT":
                entry["pins"][pin]["shapes"].add(rect)
            else:
                raise SystemExit(f"abstract_same: {path}: a RECT outside any pin or obstruction")
        elif key in ("POLYGON", "VIA"):
            raise SystemExit(f"abstract_same: {path}: {key} is not read")
        elif pin is not None:
            entry["pins"][pin]["head"][key] = tuple(words[1:])
        else:
            entry["head"][key] = tuple(words[1:])
    if not macros:
        raise SystemExit(f"abstract_same: {path} holds no macro")
    return macros


def compare(base, new):
    faults = []
    for name in sorted(set(base) | set(new)):
        if name not in base or name not in new:
            faults.append(f"macro {name} is in one abstract only")
            continue
        old, now = base[name], new[name]
        if old["head"] != now["head"]:
            faults.append(f"macro {name}: {old['head']} against {now['head']}")
        for pin in sorted(set(old["pins"]) | set(now["pins"])):
            if pin not in old["pins"] or pin not in now["pins"]:
                faults.append(f"pin {pin} is in one abstract only")
                continue
            if old["pins"][pin]["head"] != now["pins"][pin]["head"]:
                faults.append(f"pin {pin}: {old['pins'][pin]['head']} against {now['pins'][pin]['head']}")
            lost = old["pins"][pin]["shapes"] - now["pins"][pin]["shapes"]
            gained = now["pins"][pin]["shapes"] - old["pins"][pin]["shapes"]
            if lost or gained:
                faults.append(f"pin {pin}: {len(lost)} shapes lost, {len(gained)} gained, first {sorted(lost | gained)[0]}")
        lost = old["obs"] - now["obs"]
        gained = now["obs"] - old["obs"]
        if lost or gained:
            faults.append(f"obstructions: {len(lost)} shapes lost, {len(gained)} gained, first {sorted(lost | gained)[0]}")
    return faults


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    base, new = read(sys.argv[1]), read(sys.argv[2])
    faults = compare(base, new)
    pins = sum(len(macro["pins"]) for macro in new.values())
    shapes = sum(len(pin["shapes"]) for macro in new.values() for pin in macro["pins"].values())
    obstructions = sum(len(macro["obs"]) for macro in new.values())
    if faults:
        for fault in faults:
            print(f"abstract_same: {fault}")
        print(f"abstract_same: {sys.argv[2]} differs from {sys.argv[1]} in {len(faults)} places")
        sys.exit(1)
    print(f"abstract_same: {sys.argv[2]} gives the abstract of {sys.argv[1]}: "
          f"{pins} pins with {shapes} shapes and {obstructions} obstructions, in another order")


if __name__ == "__main__":
    main()
