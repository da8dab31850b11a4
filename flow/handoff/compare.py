import argparse
import csv
import itertools
from pathlib import Path

KINDS = {"project": "flat, project SDC", "handoff": "flat, hand-off SDC", "abstract": "abstract"}
TOLERANCE = 0.005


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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    parser.add_argument("record", type=Path)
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
              "abstract to flat project", "abstract to flat hand-off"]
    for mode, corner in itertools.product(args.modes, args.corners):
        keys = sorted({key[3:] for key in slacks if key[1:3] == (mode, corner)},
                      key=lambda key: (key[0], key[1], key[2] != "setup"))
        for group, direction, check in keys:
            values = [slacks.get((kind, mode, corner, group, direction, check), ("-", "", ""))[0] for kind in KINDS]
            verdicts = [verdict(values[2], flat) if "-" not in values else "not read" for flat in values[:2]]
            table.append([mode, corner, group, direction, check, *values, *verdicts])
    widths = [max(len(str(row[index])) for row in [header] + table) for index in range(len(header))]
    lines.append("")
    lines.append("  ".join(name.ljust(width) for name, width in zip(header, widths)))
    lines.extend("  ".join(str(value).ljust(width) for value, width in zip(row, widths)) for row in table)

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
