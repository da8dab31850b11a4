import argparse
import csv
import sys
from pathlib import Path

# each table, with the columns that must not change; None for every column
TABLES = (
    ("fmc_top_ports.csv", None),
    ("fmc_part_pins.csv", None),
    ("fmc_part_budgets.csv", ("group", "direction", "pins", "budget_ns")),
)


def read_table(path):
    with open(path, newline="") as handle:
        lines = [line for line in handle if not line.startswith("#")]
    rows = list(csv.reader(lines))
    if not rows:
        raise SystemExit(f"pins-same: {path} has no header")
    return rows[0], rows[1:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", type=Path, help="pin map folder of the base release")
    parser.add_argument("new", type=Path, help="pin map folder of the new release")
    parser.add_argument("--report", type=Path, required=True)
    args = parser.parse_args()

    lines = [f"pin map of {args.new} against {args.base}", ""]
    faults = []
    for name, frozen in TABLES:
        try:
            tables = [read_table(folder / name) for folder in (args.base, args.new)]
        except OSError as error:
            raise SystemExit(f"pins-same: {error.filename}: {error.strerror}")
        (base_header, base_rows), (new_header, new_rows) = tables
        if base_header != new_header:
            faults.append(f"FAIL {name}: header {new_header} differs from {base_header}")
            continue
        columns = [base_header.index(column) for column in frozen] if frozen else list(range(len(base_header)))
        if len(base_rows) != len(new_rows):
            faults.append(f"FAIL {name}: {len(new_rows)} rows, not {len(base_rows)}")
        changed = 0
        for number, (base_row, new_row) in enumerate(zip(base_rows, new_rows), start=1):
            kept = [[row[index] if index < len(row) else "" for index in columns] for row in (base_row, new_row)]
            if kept[0] != kept[1]:
                changed += 1
                faults.append(f"FAIL {name} row {number}: {','.join(kept[1])} (base {','.join(kept[0])})")
        compared = "every column" if not frozen else ", ".join(frozen)
        lines.append(f"{name}: {len(new_rows)} rows, {changed} differ in {compared}")

        # margins are measured again, so they are listed beside each other
        if frozen:
            least = base_header.index("least_margin_ns")
            lines.append(f"  {'group':<10} {'base':>7} {'new':>7}  least margin (ns)")
            for base_row, new_row in zip(base_rows, new_rows):
                lines.append(f"  {new_row[0]:<10} {base_row[least]:>7} {new_row[least]:>7}")

    lines += [""] + faults
    lines.append(f"pins-same: {'FAIL' if faults else 'PASS'}, {len(faults)} differences")
    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
