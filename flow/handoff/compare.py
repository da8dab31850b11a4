import argparse
import csv
import itertools
import re
from pathlib import Path

KINDS = {"project": "flat, project SDC", "handoff": "flat, hand-off SDC", "abstract": "abstract"}
TOLERANCE = 0.005
OPTIMISM_LIMIT = 0.05

# arcs that each reset pin of the Liberty view must carry, and no others
RESET_ARCS = {
    "fab_rst_n": {("fab_clk", "setup_rising"), ("fab_clk", "hold_rising")},
    "vec_rst_n": {("vec_clk", "setup_rising")},
}

# group checks that functional flat timing must time in the abstract too
TIMED_IN_FUNC = {("fab_rst_n/fab_clk", "setup"), ("fab_rst_n/fab_clk", "hold"), ("vec_rst_n/vec_clk", "setup")}

# The bus reset's bound to the vector half's synchronizer has no arc in the view, so the wrapper's SDC
# must hold it and the abstract must time no path there.
SDC_ONLY = {("fab_rst_n/vec_clk", "setup"): r"^set_max_delay \S+ -ignore_clock_latency -from \[get_ports fab_rst_n\] "
                                             r"-to \[get_clocks vec_clk\]$"}


def verdict(abstract, flat):
    if abstract == "none" and flat == "none":
        return "no path"
    if abstract == "none":
        return "flat only"
    if flat == "none":
        return "abstract only"
    difference = float(abstract) - float(flat)
    if abs(difference) <= TOLERANCE:
        return "equal"
    return f"{'optimistic' if difference > 0 else 'pessimistic'} {abs(difference):.3f}"


def liberty_pin_arcs(text, pin):
    start = text.find(f'pin("{pin}")')
    if start < 0:
        return None
    depth = 0
    for end in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        if depth == 0:
            break
    return set(re.findall(r'related_pin : "(\w+)";\s*timing_type : (\w+);', text[start:end]))


def judge(mode, group, check, flat, abstract, sdc_text):
    """What is wrong with one group check of the abstract against flat timing with the same SDC."""
    if "-" in (flat, abstract):
        return "not read"
    if (group, check) in SDC_ONLY:
        if abstract != "none":
            return f"the abstract times {group} {check}, which the view must not carry"
        if mode == "func" and not re.search(SDC_ONLY[(group, check)], sdc_text, re.M):
            return f"the wrapper's SDC holds no bound for {group}"
    elif abstract == "none" and flat != "none":
        return "flat timing has a path that the abstract does not time"
    elif flat == "none" and abstract != "none":
        return "the abstract times a path that flat timing does not"
    elif mode == "func" and (group, check) in TIMED_IN_FUNC and flat == "none":
        return "no path, the requirement is missing"
    elif abstract != "none" and float(abstract) - float(flat) > OPTIMISM_LIMIT:
        return f"abstract {float(abstract) - float(flat):.3f} ns optimistic"
    for name, value in (("abstract", abstract), ("flat", flat)):
        if value != "none" and float(value) < 0:
            return f"negative slack in {name} timing"
    return ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    parser.add_argument("record", type=Path)
    parser.add_argument("--views", type=Path, required=True)
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    args = parser.parse_args()
    folder = args.folder
    lines = []
    misses = []

    # every view read
    gds = folder / "gds.txt"
    if not gds.exists():
        misses.append("GDS: no report")
    else:
        text = gds.read_text().splitlines()
        lines.extend(text)
        if not text or not text[-1].startswith("gds: PASS"):
            misses.append("GDS: " + (text[-1] if text else "empty report"))
    # the reset pins of each Liberty view read back
    for corner in args.corners:
        view = args.views / f"fmc_top_{corner}.lib"
        text = view.read_text() if view.exists() else ""
        for pin, expected in RESET_ARCS.items():
            arcs = liberty_pin_arcs(text, pin)
            listed = ", ".join(f"{clock} {kind}" for clock, kind in sorted(arcs)) if arcs else "none"
            lines.append(f"liberty {corner}: {pin} arcs {listed}")
            if arcs is None:
                misses.append(f"liberty {corner}: no pin {pin}" if text else f"liberty {corner}: cannot read {view}")
            elif arcs != expected:
                extra = ", ".join(f"{clock} {kind}" for clock, kind in sorted(arcs - expected))
                lacking = ", ".join(f"{clock} {kind}" for clock, kind in sorted(expected - arcs))
                misses.append(f"liberty {corner}: {pin}" + (f" has {extra}" if extra else "")
                              + (f" lacks {lacking}" if lacking else ""))

    slacks = {}
    for kind, mode, corner in itertools.product(KINDS, args.modes, args.corners):
        name = f"{kind}_{mode}_{corner}"
        status = folder / f"{name}.status"
        text = status.read_text().splitlines() if status.exists() else []
        for line in text:
            lines.append(f"{name}: {line}")
        if not text or text[-1] != "ok port groups reported" or any(line.startswith("FAIL") for line in text):
            misses.append(f"{name}: " + next((line for line in text if line.startswith("FAIL")),
                                              "the run stopped early, see its log"))
            continue
        with open(folder / f"{name}.tsv") as handle:
            for row in csv.reader(handle, delimiter="\t"):
                label, group, direction, check, count, slack, point = row
                slacks[(kind, mode, corner, group, direction, check)] = (slack, point, count)

    # port groups, abstract against flat
    table = []
    header = ["mode", "corner", "group", "dir", "check", "flat project", "flat hand-off", "abstract",
              "abstract to flat project", "abstract to flat hand-off", "judged"]
    for mode, corner in itertools.product(args.modes, args.corners):
        keys = sorted({key[3:] for key in slacks if key[1:3] == (mode, corner)},
                      key=lambda key: (key[0], key[1], key[2] != "setup"))
        sdc = folder / f"abstract_{mode}_{corner}.sdc"
        sdc_text = sdc.read_text() if sdc.exists() else ""
        if keys and mode == "func":
            for group, check in sorted(TIMED_IN_FUNC | set(SDC_ONLY)):
                if not any(key[0] == group and key[2] == check for key in keys):
                    misses.append(f"{mode} {corner} {group} {check}: not reported")
        for group, direction, check in keys:
            values = [slacks.get((kind, mode, corner, group, direction, check), ("-", "", ""))[0] for kind in KINDS]
            verdicts = [verdict(values[2], flat) if "-" not in values else "not read" for flat in values[:2]]
            fault = judge(mode, group, check, values[1], values[2], sdc_text)
            if fault:
                misses.append(f"{mode} {corner} {group} {direction} {check}: {fault}")
            table.append([mode, corner, group, direction, check, *values, *verdicts, fault or "ok"])
    widths = [max(len(str(row[index])) for row in [header] + table) for index in range(len(header))]
    lines.append("")
    lines.append("  ".join(name.ljust(width) for name, width in zip(header, widths)))
    lines.extend("  ".join(str(value).ljust(width) for value, width in zip(row, widths)) for row in table)

    # abstract against flat timing with the same SDC, over every group check that both time
    margins = [float(row[7]) - float(row[6]) for row in table if "none" not in row[6:8] and "-" not in row[6:8]]
    if margins:
        lines.append("")
        lines.append(f"abstract against flat timing with the hand-off SDC: at most {max(max(margins), 0):.3f} ns "
                     f"optimistic and {max(-min(margins), 0):.3f} ns pessimistic over {len(margins)} group checks, "
                     f"least abstract slack {min(float(row[7]) for row in table if row[7] not in ('none', '-')):.3f} ns")

    # the two SDC on the same netlist
    differences = [abs(float(row[5]) - float(row[6])) for row in table
                   if row[5] not in ("none", "-") and row[6] not in ("none", "-")]
    mismatched = [row for row in table if (row[5] == "none") != (row[6] == "none")]
    if differences:
        lines.append("")
        lines.append(f"flat timing, hand-off SDC against the project's: largest difference {max(differences):.3f} ns "
                     f"over {len(differences)} group checks, {len(mismatched)} checks timed by one alone")

    lines.append("")
    lines.extend(f"MISS {miss}" for miss in misses)
    lines.append(f"readback: {'FAIL' if misses else 'PASS'}, {len(misses)} views or timing runs missed")
    args.record.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if misses:
        raise SystemExit(1)


if __name__ == "__main__":
    main()
