"""Power of one sign-off power run by group, or two such breakdowns side by side."""
import argparse
import csv
import json
import math
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
SESSION_COLUMNS = ["instance", "internal_w", "switching_w", "leakage_w", "total_w"]
SRAM_ROLES = [
    ("mask SRAM", re.compile(r"u_mask\.")),
    ("capture SRAMs", re.compile(r"capture\[\d+\]\.")),
    ("policy SRAMs", re.compile(r"u_decision\.u_policy\.")),
]
ACCESS_ORDER = ["read", "write", "enabled, no access", "idle, REN high", "idle, WEN high", "idle"]
CLOCK_GATE = re.compile(r"sg13g2_.*lgcp.*")
SPARE = re.compile(r"spare_")

# tolerances: the timer against the run, an SRAM's parts against its total, the groups against the report
SESSION_TOLERANCE = 1e-3
SRAM_TOLERANCE = 0.01
TOTAL_TOLERANCE = 0.001


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def read_table(path, columns):
    try:
        handle = open(path, newline="")
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with handle:
        lines = handle.read().splitlines()
    if not lines:
        fail(f"{path} is empty")
    header = lines[0].split("\t")
    missing = [name for name in columns if name not in header]
    if missing:
        fail(f"{path}:1: missing column {', '.join(missing)}")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            fail(f"{path}:{number}: unparsed line: {line}")
        row = dict(zip(header, fields))
        for name in columns:
            if name.endswith("_w"):
                try:
                    row[name] = float(row[name])
                except ValueError:
                    fail(f"{path}:{number}: unparsed line: {line}")
                if not math.isfinite(row[name]):
                    fail(f"{path}:{number}: unparsed line: {line}")
        if row["instance"] in rows:
            fail(f"{path}:{number}: instance {row['instance']} listed twice")
        rows[row["instance"]] = row
    return rows


def read_report(run):
    path = run / "report.json"
    try:
        report = json.loads(path.read_text())
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    except ValueError as error:
        fail(f"{path} does not read: {error}")
    power = report.get("figures", {}).get("power_mw")
    if not isinstance(power, (int, float)):
        fail(f"{path} has no figure power_mw")
    return report, float(power)


def read_activity(run):
    path = run / "activity" / "activity.tcl"
    pattern = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        if not line.startswith("set "):
            continue
        match = pattern.match(line)
        try:
            density, duty = float(match.group(2)), float(match.group(3))
        except (AttributeError, ValueError):
            fail(f"{path}:{number}: unparsed line: {line}")
        activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (density, duty)
    if not activity:
        fail(f"{path} holds no activity")
    return activity


# liberty groups

def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[(){}:;,]|(?:[^\s(){}:;,"\[]|\[[^\]]*\])+', text)


def liberty_group(tokens, position):
    body = []
    while position < len(tokens) and tokens[position] != "}":
        name = tokens[position]
        position += 1
        if tokens[position] == ":":
            # a simple attribute is one token, and its semicolon is sometimes left out
            body.append(("attribute", name, tokens[position + 1].strip('"'), None))
            position += 2
            if position < len(tokens) and tokens[position] == ";":
                position += 1
        elif tokens[position] == "(":
            end = tokens.index(")", position)
            arguments = [token.strip('"') for token in tokens[position + 1:end] if token != ","]
            position = end + 1
            if position < len(tokens) and tokens[position] == "{":
                inner, position = liberty_group(tokens, position + 1)
                body.append(("group", name, arguments, inner))
                position += 1
            else:
                body.append(("complex", name, arguments, None))
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
        elif tokens[position] == ";":
            position += 1
        else:
            fail(f"liberty: unexpected '{tokens[position]}' after '{name}'")
    return body, position


def children(body, kind, name):
    return [item for item in body if item[0] == kind and item[1] == name]


def attribute(body, name):
    found = children(body, "attribute", name)
    return found[0][2] if found else None


def scalar(body, name, path):
    groups = children(body, "group", name)
    if not groups:
        return 0.0
    values = children(groups[0][3], "complex", "values")
    numbers = values[0][2] if values else []
    joined = ",".join(numbers).split(",")
    if len(joined) != 1:
        fail(f"{path}: the clock pin's {name} is not scalar")
    return float(joined[0])


def read_memories(run):
    """Clock pin energies of each memory cell in the run's own Liberty copies."""
    memories = {}
    blocks = set()
    paths = sorted((run / "power").glob("*.lib"))
    for path in paths:
        tokens = liberty_tokens(path.read_text())
        try:
            body, _ = liberty_group(tokens, 0)
        except (ValueError, IndexError):
            fail(f"{path} does not parse")
        for _, _, _, library in children(body, "group", "library"):
            farads = children(library, "complex", "capacitive_load_unit")
            volts = attribute(library, "voltage_unit")
            for _, _, names, cell in children(library, "group", "cell"):
                if not children(cell, "group", "memory"):
                    blocks.add(names[0])
                    continue
                if not farads or not volts:
                    fail(f"{path}: no capacitive_load_unit or voltage_unit for the energies")
                scale = {"ff": 1e-15, "pf": 1e-12, "nf": 1e-9}[farads[0][2][1].lower()]
                energy_unit = float(farads[0][2][0]) * scale * float(re.match(r"([\d.]+)", volts).group(1)) ** 2
                clocks = [pin for pin in children(cell, "group", "pin") if attribute(pin[3], "clock") == "true"]
                if not clocks:
                    fail(f"{path}: cell {names[0]} has no clock pin")
                memories[names[0]] = []
                for _, _, clock_names, clock in clocks:
                    states = []
                    for _, _, _, power in children(clock, "group", "internal_power"):
                        energy = (scalar(power, "rise_power", path) + scalar(power, "fall_power", path)) / 2
                        states.append((attribute(power, "when") or "", energy * energy_unit))
                    memories[names[0]].append((clock_names[0], states))
    if not paths:
        fail(f"no Liberty copies in {run / 'power'}")
    return memories, blocks


def when_literals(expression, where):
    literals = {}
    for term in re.split(r"[&*]|\s+", expression.strip()):
        if not term:
            continue
        match = re.fullmatch(r"(!?)([A-Za-z_]\w*)", term)
        if not match:
            fail(f"{where}: unparsed when '{expression}'")
        literals[match.group(2)] = not match.group(1)
    return literals


def access_type(literals, prefix):
    enable, write, read = (literals.get(prefix + name) for name in ("MEN", "WEN", "REN"))
    if enable is None or write is None or read is None:
        return " & ".join(("" if value else "!") + name for name, value in literals.items()) or "any state"
    if enable:
        return "write" if write else "read" if read else "enabled, no access"
    return "idle, REN high" if read else "idle, WEN high" if write else "idle"


def split_memory(name, row, clocks, activity, stopped):
    """Access types from the clock pins' scalar energies, the rest from the clock-stopped session."""
    parts = {}
    for number, (clock, states) in enumerate(clocks):
        prefix = clock[:-3] if clock.endswith("CLK") else ""
        density = activity.get(f"{name}.{clock}")
        if density is None:
            fail(f"activity: no entry for {name}.{clock}")
        for when, energy in states:
            literals = when_literals(when, f"{row['cell']}/{clock}")
            probability = 1.0
            for pin, high in literals.items():
                key = f"{name}.{pin}"
                if key not in activity:
                    fail(f"activity: no entry for {key}")
                duty = activity[key][1]
                probability *= duty if high else 1 - duty
            kind = access_type(literals, prefix)
            if number:
                kind = f"{clock}, {kind}"
            # states that cost nothing, and clocks that never toggle, get no line
            if energy and density[0]:
                parts[kind] = parts.get(kind, 0.0) + energy * probability * density[0]
    if name not in stopped:
        fail(f"session: no clock-stopped figure for {name}")
    parts["other pins"] = stopped[name]["total_w"] - stopped[name]["leakage_w"]
    parts["leakage"] = row["leakage_w"]
    total = sum(parts.values())
    if abs(total - row["total_w"]) > SRAM_TOLERANCE * abs(row["total_w"]):
        fail(f"SRAM parts of {name} add up to {total * 1e3:.4f} mW, instances.tsv has "
             f"{row['total_w'] * 1e3:.4f} mW (more than {SRAM_TOLERANCE:.0%} apart)")
    return parts


def run_session(run, folder, timer, cell_lib):
    folder.mkdir(parents=True, exist_ok=True)
    environment = dict(os.environ, POWER_RUN=str(run), POWER_SESSION=str(folder), POWER_CELL_LIB=cell_lib)
    script = Path(__file__).with_name("session.tcl")
    with open(folder / "session.log", "w") as log:
        try:
            status = subprocess.run(shlex.split(timer) + [str(script)], env=environment, stdout=log,
                                    stderr=subprocess.STDOUT, timeout=1800).returncode
        except (OSError, subprocess.TimeoutExpired) as error:
            fail(f"the timer session did not run: {error}")
    finished = "POWER SESSION DONE" in (folder / "session.log").read_text()
    if status != 0 or not finished:
        fail(f"the timer session failed (exit {status}), see {folder / 'session.log'}")


def spare_only(tree, loads, known):
    if tree in known:
        return known[tree]
    known[tree] = False
    targets = [(load, kind) for load, kind in loads.get(tree, []) if kind != "diode"]
    result = bool(targets) and all(
        (kind == "register" and SPARE.match(load)) or (kind == "tree" and spare_only(load, loads, known))
        for load, kind in targets)
    known[tree] = result
    return result


def breakdown(arguments):
    run = Path(arguments.run)
    report, signoff_mw = read_report(run)
    rows = read_table(run / "power" / "instances.tsv", COLUMNS)
    activity = read_activity(run)
    memories, blocks = read_memories(run)

    # the timer session, or an earlier one
    session = Path(arguments.session) if arguments.session else Path(arguments.out) / "session"
    if not arguments.session:
        if not arguments.cell_lib:
            fail("no standard cell Liberty given (--cell-lib)")
        run_session(run.resolve(), session.resolve(), arguments.timer, arguments.cell_lib)
    cells = read_table(session / "cells.tsv", COLUMNS + ["memory", "sequential", "buffer"])
    clock_pins = read_table(session / "clock_pins.tsv", SESSION_COLUMNS)
    stopped = read_table(session / "clock_stopped.tsv", SESSION_COLUMNS)
    loads = {}
    tree = set()
    with open(session / "clock_network.tsv") as handle:
        for number, line in enumerate(handle.read().splitlines()[1:], 2):
            fields = line.split("\t")
            if len(fields) != 4:
                fail(f"{session / 'clock_network.tsv'}:{number}: unparsed line: {line}")
            driver, load, _, kind = fields
            loads.setdefault(driver, []).append((load, kind))
            if kind == "tree":
                tree.add(load)

    # the session must be the run
    notes = []
    worst = (0.0, "")
    for name in cells:
        if name not in rows:
            fail(f"{name} of the layout is not in instances.tsv")
    for name, row in rows.items():
        if name not in cells:
            fail(f"{name} ({row['cell']}) falls in no group: the timer does not know it")
        mine = cells[name]["total_w"]
        if abs(mine - row["total_w"]) > SESSION_TOLERANCE * abs(row["total_w"]) + 1e-12:
            fail(f"{name}: the timer session gives {mine:.6e} W, instances.tsv {row['total_w']:.6e} W")
        worst = max(worst, (abs(mine - row["total_w"]), name))
    notes.append(f"timer session: {len(cells)} instances, largest difference from instances.tsv {worst[0]:.3e} W"
                 + (f" ({worst[1]})" if worst[0] else ""))

    # partitions of a top
    partition = None
    if arguments.partition:
        part_report, part_mw = read_report(Path(arguments.partition))
        counted_mw = read_report(Path(arguments.counted))[1] if arguments.counted else part_mw
        partition = (part_report.get("top"), part_mw, counted_mw, Path(arguments.partition).name)
        for note in report.get("checks", {}).get("power", {}).get("notes", []):
            noted = re.search(r"each (\S+) counts with the ([\d.]+) mW", note)
            if noted and noted.group(1) == partition[0] and abs(float(noted.group(2)) - counted_mw) > 0.006:
                fail(f"report.json counts each {noted.group(1)} with {noted.group(2)} mW, "
                     f"the counted run has {counted_mw:.3f} mW")

    # groups
    lines = {}
    counts = {}

    def add(group, line, watts, parent=""):
        lines[(group, line, parent)] = lines.get((group, line, parent), 0.0) + watts
        counts[(group, line, parent)] = counts.get((group, line, parent), 0) + 1

    sram_cells = {}
    sram_worst = (0.0, "")
    partitions = []
    known = {}
    for name, row in rows.items():
        cell = row["cell"]
        session_row = cells[name]
        dynamic = row["total_w"] - row["leakage_w"]
        spare = bool(SPARE.match(name))
        if session_row["memory"] == "1":
            role = next((role for role, pattern in SRAM_ROLES if pattern.match(name)), None)
            if role is None:
                fail(f"{name} ({cell}) falls in no group: a memory of no known role")
            if cell not in memories:
                fail(f"{name} ({cell}): no Liberty copy of the memory in {run / 'power'}")
            parts = split_memory(name, row, memories[cell], activity, stopped)
            for kind, watts in parts.items():
                add(role, kind, watts)
            sram_worst = max(sram_worst, (abs(sum(parts.values()) / row["total_w"] - 1), name))
            sram_cells.setdefault(role, []).append(cell)
            continue
        if cell in blocks:
            if partition is None or partition[0] != cell:
                fail(f"{name} ({cell}) falls in no group: a block with no run of its own given")
            partitions.append(name)
            continue
        add("leakage", "standard cells", row["leakage_w"])
        if spare:
            add("leakage", "spare cells", row["leakage_w"], "standard cells")
        if CLOCK_GATE.fullmatch(cell):
            add("clock gates", "cells", dynamic)
            if spare:
                add("clock gates", "quiet gates of spare flops", dynamic, "cells")
        elif session_row["buffer"] == "1" and name in tree:
            add("clock-tree buffers", "buffers and inverters", dynamic)
            if spare_only(name, loads, known):
                add("clock-tree buffers", "driving only spare flops", dynamic, "buffers and inverters")
        elif session_row["sequential"] == "1":
            if name not in clock_pins:
                fail(f"session: no clock pin figure for {name}")
            clock = clock_pins[name]["total_w"] - clock_pins[name]["leakage_w"]
            add("register clock pins", "clock pins", clock)
            add("registers", "other pins", dynamic - clock)
            if spare:
                add("register clock pins", "spare flops", clock, "clock pins")
                add("registers", "spare flops", dynamic - clock, "other pins")
        else:
            add("combinational", "cells", dynamic)
            if spare:
                add("combinational", "spare gates", dynamic, "cells")

    own = sum(watts for (group, line, parent), watts in lines.items() if not parent) * 1e3
    counted = own
    if partitions:
        counted += len(partitions) * partition[2]
    if abs(counted - signoff_mw) > TOTAL_TOLERANCE * signoff_mw:
        fail(f"the groups add up to {counted:.4f} mW, report.json's power_mw is {signoff_mw:.4f} mW")
    if sram_worst[1]:
        notes.append(f"SRAM parts: largest difference from the instance's total {100 * sram_worst[0]:.2e} % "
                     f"({sram_worst[1]})")
    if partitions:
        notes.append(f"groups: own cells {own:.4f} mW + {len(partitions)} x {partition[2]:.4f} mW counted = "
                     f"{counted:.4f} mW, report.json {signoff_mw:.4f} mW")
    else:
        notes.append(f"groups: {own:.4f} mW, report.json {signoff_mw:.4f} mW")

    # table rows in a fixed order
    order = [role for role, _ in SRAM_ROLES] + ["clock-tree buffers", "clock gates", "register clock pins",
                                                "registers", "combinational", "leakage"]
    total = own + (len(partitions) * partition[1] if partitions else 0.0)
    table = []
    for group in order:
        keys = [key for key in lines if key[0] == group]
        if group in sram_cells:
            sizes = sorted({(re.search(r"\d+x\d+", cell) or re.search(".*", cell)).group(0)
                            for cell in sram_cells[group]})
            label = f"{len(sram_cells[group])} x {', '.join(sizes)}"
            rank = {kind: position for position, kind in enumerate(ACCESS_ORDER + ["other pins", "leakage"])}
            keys.sort(key=lambda key: rank.get(key[1], len(ACCESS_ORDER) - 0.5))
        else:
            label = ""
            keys.sort(key=lambda key: (key[2] or key[1], bool(key[2])))
        for key in keys:
            table.append([group, label, key[1], key[2], counts[key], lines[key] * 1e3])
    if partitions:
        table.append(["partitions", f"run {partition[3]}", f"{len(partitions)} x {partition[0]}", "",
                      len(partitions), len(partitions) * partition[1]])
    table.append(["total", "", "", "", len(rows), total])
    counted_at = f"partitions at {partition[2]:.4f} mW" if partitions else ""
    table.append(["sign-off figure", counted_at, "report.json power_mw", "", "", signoff_mw])
    return table, total, notes


def write_breakdown(table, total, notes, name, out):
    out.mkdir(parents=True, exist_ok=True)
    with open(out / f"{name}.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["run", "group", "cells", "line", "within", "instances", "power_mw", "share_pct"])
        for group, cells, line, parent, count, power in table:
            writer.writerow([name, group, cells, line, parent, count, f"{power:.6f}", f"{100 * power / total:.3f}"])
    text = [f".. list-table:: Power of {name} by group (mW)", "   :header-rows: 1", "   :widths: 30 30 10 12 10",
            "", "   * - Group", "     - Line", "     - Instances", "     - Power (mW)", "     - Share (%)"]
    previous = None
    for group, cells, line, parent, count, power in table:
        title = "" if group == previous else (f"{group} ({cells})" if cells else group)
        previous = group
        label = f"of which {line}" if parent else line
        text += [f"   * - {title}", f"     - {label}", f"     - {count}", f"     - {power:.3f}",
                 f"     - {100 * power / total:.1f}"]
    (out / f"{name}.rst").write_text("\n".join(text) + "\n")
    (out / f"{name}.notes.txt").write_text("\n".join(notes) + "\n")
    print((out / f"{name}.rst").read_text(), end="")
    print("\n".join(notes))


def read_breakdown(path):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle))
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    needed = {"run", "group", "cells", "line", "within", "power_mw"}
    if not rows or not needed <= set(rows[0]):
        fail(f"{path} is not a breakdown")
    return rows


def compare(arguments):
    base, new = read_breakdown(arguments.base), read_breakdown(arguments.new)
    base_name, new_name = base[0]["run"], new[0]["run"]
    key = lambda row: (row["group"], row["line"], row["within"])
    values = {}
    order = []
    for side, rows in ((0, base), (1, new)):
        for row in rows:
            if key(row) not in values:
                values[key(row)] = [None, None, row["cells"], row["cells"]]
                # lines only the new run has go after the last line of their group
                later = [position for position, other in enumerate(order) if other[0] == row["group"]]
                order.insert(later[-1] + 1 if later else len(order), key(row))
            values[key(row)][side] = float(row["power_mw"])
            values[key(row)][2 + side] = row["cells"]
    name = arguments.name or f"{new_name}.against.{base_name}"
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    text = [f".. list-table:: Power of {new_name} against {base_name} by group (mW)", "   :header-rows: 1",
            "   :widths: 30 30 12 12 12", "", "   * - Group", "     - Line", f"     - {base_name}",
            f"     - {new_name}", "     - Difference"]
    show = lambda value: "" if value is None else f"{value:.3f}"
    previous = None
    with open(out / f"{name}.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["group", "line", "within", base_name, new_name, "difference_mw"])
        for group, line, parent in order:
            before, after, base_cells, new_cells = values[(group, line, parent)]
            cells = ", ".join(dict.fromkeys(label for label in (base_cells, new_cells) if label))
            difference = (after or 0.0) - (before or 0.0)
            writer.writerow([group, line, parent, show(before), show(after), f"{difference:.6f}"])
            title = "" if group == previous else (f"{group} ({cells})" if cells else group)
            previous = group
            label = f"of which {line}" if parent else line
            change = f"{difference:+.3f}" if round(difference, 3) else "0.000"
            text += [f"   * - {title}", f"     - {label}", f"     - {show(before)}", f"     - {show(after)}",
                     f"     - {change}"]
    (out / f"{name}.rst").write_text("\n".join(text) + "\n")
    print((out / f"{name}.rst").read_text(), end="")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    split = commands.add_parser("split", help="break one run down")
    split.add_argument("run", help="sign-off run folder")
    split.add_argument("--out", required=True, help="folder for the tables and the timer session")
    split.add_argument("--name", help="name of the tables (default: the run folder's)")
    split.add_argument("--partition", help="the partition's run, for a top's partitions line")
    split.add_argument("--counted", help="the partition run that the top's report counted (default: --partition)")
    split.add_argument("--session", help="an earlier timer session's folder, instead of a new session")
    split.add_argument("--cell-lib", help="standard cell Liberty of the typical corner")
    split.add_argument("--timer", default=os.environ.get("POWER_TIMER", "openroad -no_init -no_splash -threads 1 -exit"))
    side = commands.add_parser("compare", help="two breakdowns side by side")
    side.add_argument("base", help="breakdown CSV of the earlier run")
    side.add_argument("new", help="breakdown CSV of the later run")
    side.add_argument("--out", required=True)
    side.add_argument("--name")
    arguments = parser.parse_args()
    try:
        if arguments.command == "split":
            table, total, notes = breakdown(arguments)
            write_breakdown(table, total, notes, arguments.name or Path(arguments.run).resolve().name, Path(arguments.out))
        else:
            compare(arguments)
    except Failure as error:
        print(f"power breakdown: FAIL {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
