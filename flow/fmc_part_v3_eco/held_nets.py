"""Hold the wires of a routed partition while an ECO's nets are routed.

    held_nets.py hold EDIT_DEF TOUCHED TECH_LEF OUT_DEF
        OUT_DEF is EDIT_DEF with every routed net that TOUCHED does not name
        moved to SPECIALNETS, its wires as special wires of the same shapes,
        so that the router keeps them and routes the touched nets alone.
    held_nets.py splice EDIT_DEF ROUTED_DEF TOUCHED BASE_DEF OUT_DEF
        OUT_DEF is EDIT_DEF with the wiring of the touched nets taken from
        ROUTED_DEF; every other line of EDIT_DEF stays as it is. Its cells
        must be BASE_DEF's, line for line.

TOUCHED lists one net name a line. Regular wiring ends half a width past its
points, special wiring at them, so each held segment gets that extension.
"""
import re
import sys


def read(path):
    with open(path) as handle:
        return handle.read()


def section(text, name):
    start = re.search(r"^%s \d+ ;\n" % name, text, re.M)
    end = text.index("END %s" % name, start.end())
    return start.start(), start.end(), end


def net_blocks(body):
    """The net entries of a NETS or SPECIALNETS body, each ending with ';'."""
    blocks = []
    for match in re.finditer(r"^    - (\S+) .*?;\n", body, re.M | re.S):
        blocks.append((match.group(1), match.group(0)))
    if "".join(block for _, block in blocks) != body:
        raise SystemExit("held_nets: a net entry was not read whole")
    return blocks


def touched_names(path):
    with open(path) as handle:
        names = {line.strip() for line in handle if line.strip()}
    if not names:
        raise SystemExit(f"held_nets: {path} names no net")
    return names


def widths(tech_lef):
    found = {}
    layer = None
    for line in read(tech_lef).splitlines():
        match = re.match(r"\s*LAYER\s+(\S+)\s*$", line)
        if match:
            layer = match.group(1)
            continue
        match = re.match(r"\s*WIDTH\s+([\d.]+)\s*;", line)
        if match and layer and layer not in found:
            found[layer] = round(float(match.group(1)) * 1000)
    return found


def special_routing(name, block, width):
    """Special wiring of a regular net's ROUTED statements."""
    head, _, routing = block.partition("+ ROUTED")
    if not routing:
        return None
    routing = routing.rstrip().rstrip(";")
    statements = re.split(r"\n\s*NEW\s+", routing.strip())
    wires = []
    rects = []
    for statement in statements:
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        layer = tokens.pop(0)
        if layer not in width:
            raise SystemExit(f"held_nets: {name} has wire on {layer}, which has no width")
        if tokens and tokens[0] == "TAPER":
            tokens.pop(0)
        points = []
        x = y = None
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                x = x if values[0] == "*" else int(values[0])
                y = y if values[1] == "*" else int(values[1])
                ext = int(values[2]) if len(values) > 2 else width[layer] // 2
                points.append(f"( {x} {y} {ext} )")
                index = close + 1
            elif token == "RECT":
                close = tokens.index(")", index)
                dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 2:close])
                # the reader wants one side of a special rectangle even; a grid step more is still held
                if (dx2 - dx1) % 2 and (dy2 - dy1) % 2:
                    dx2 += 5
                rects.append(f"+ RECT {layer} ( {x + dx1} {y + dy1} ) ( {x + dx2} {y + dy2} )")
                index = close + 1
            elif re.match(r"^[A-Za-z]\w*$", token):
                if not points:
                    raise SystemExit(f"held_nets: {name} has via {token} with no point")
                points.append(token)
                index += 1
            else:
                raise SystemExit(f"held_nets: {name}: cannot read '{token}'")
        if len(points) == 1 and not re.match(r"^\(", points[-1]):
            raise SystemExit(f"held_nets: {name}: bare via")
        if len(points) == 1:
            continue
        if len(points) == 2 and not points[1].startswith("("):
            wires.append(f"{layer} 0 {points[0].rsplit(' ', 2)[0]} ) {points[1]}")
        else:
            wires.append(f"{layer} {width[layer]} {' '.join(points)}")
    # special wiring has its widths written out, and no rule
    lines = [re.sub(r"\s*\+ NONDEFAULTRULE \S+", "", head.rstrip())]
    if wires:
        lines.append("      + ROUTED " + wires[0])
        lines.extend("      NEW " + wire for wire in wires[1:])
    lines.extend("      " + rect for rect in rects)
    return "\n".join(lines) + " ;\n"


def hold(edit_def, touched_file, tech_lef, out_def):
    text = read(edit_def)
    touched = touched_names(touched_file)
    width = widths(tech_lef)
    start, body_start, end = section(text, "NETS")
    kept = []
    held = []
    names = set()
    for name, block in net_blocks(text[body_start:end]):
        names.add(name)
        special = None if name in touched else special_routing(name, block, width)
        if special is None:
            kept.append(block)
        else:
            held.append(special)
    missing = touched - names
    if missing:
        raise SystemExit(f"held_nets: touched nets not in {edit_def}: {sorted(missing)[:5]}")
    text = text[:start] + f"NETS {len(kept)} ;\n" + "".join(kept) + text[end:]
    start, body_start, end = section(text, "SPECIALNETS")
    count = int(re.match(r"SPECIALNETS (\d+)", text[start:body_start]).group(1))
    text = text[:start] + f"SPECIALNETS {count + len(held)} ;\n" + text[body_start:end] + "".join(held) + text[end:]
    with open(out_def, "w") as out:
        out.write(text)
    print(f"held_nets: {len(held)} nets held as special wiring, {len(kept)} left to route, {len(touched)} touched")


def splice(edit_def, routed_def, touched_file, base_def, out_def):
    text = read(edit_def)
    base = read(base_def)
    start, _, end = section(base, "COMPONENTS")
    cells = base[start:end]
    start, _, end = section(text, "COMPONENTS")
    if text[start:end] != cells:
        raise SystemExit(f"held_nets: the cells of {edit_def} differ from {base_def}")
    touched = touched_names(touched_file)
    routed = read(routed_def)
    _, body_start, end = section(routed, "NETS")
    routed_blocks = dict(net_blocks(routed[body_start:end]))
    start, body_start, end = section(text, "NETS")
    blocks = []
    spliced = 0
    for name, block in net_blocks(text[body_start:end]):
        if name in touched:
            pins = len(re.findall(r"\( (?:PIN )?\S+ \S+ \)", block.split("\n")[0]))
            if name not in routed_blocks or ("+ ROUTED" not in routed_blocks[name] and pins > 1):
                raise SystemExit(f"held_nets: touched net {name} was not routed")
            block = routed_blocks[name]
            spliced += 1
        blocks.append(block)
    if spliced != len(touched):
        raise SystemExit(f"held_nets: {spliced} of {len(touched)} touched nets spliced")
    text = text[:body_start] + "".join(blocks) + text[end:]
    with open(out_def, "w") as out:
        out.write(text)
    print(f"held_nets: wiring of {spliced} touched nets spliced into {out_def}")


if __name__ == "__main__":
    if len(sys.argv) == 6 and sys.argv[1] == "hold":
        hold(*sys.argv[2:])
    elif len(sys.argv) == 7 and sys.argv[1] == "splice":
        splice(*sys.argv[2:])
    else:
        raise SystemExit(__doc__)
