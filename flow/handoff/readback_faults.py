import argparse
import re
import shlex
import shutil
import subprocess
from pathlib import Path


def add_box(source, target, layer, box):
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(source))
    number, datatype = (int(value) for value in layer.split("/"))
    index = layout.layer(number, datatype)
    layout.top_cell().shapes(index).insert(db.DBox(*box).to_itype(layout.dbu))
    layout.write(str(target))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases")
    parser.add_argument("--views", type=Path, required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--make", required=True)
    args = parser.parse_args()

    passed = failed = 0
    for line in Path(args.cases).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        name, view, change, expected = line.split("\t")
        folder = args.work / name
        shutil.rmtree(folder, ignore_errors=True)
        views = folder / "views"
        views.mkdir(parents=True)

        # the views as built, with the one view broken
        for file in args.views.iterdir():
            if file.name != view:
                (views / file.name).symlink_to(file.resolve())
        source = args.views / view
        target = views / view
        if change.startswith("box "):
            _, layer, *box = change.split()
            add_box(source, target, layer, [float(value) for value in box])
        else:
            subprocess.run(["sed", "-e", change, str(source)], stdout=open(target, "w"), check=True)
        if subprocess.run(["cmp", "-s", str(source), str(target)]).returncode == 0:
            print(f"case {name} FAIL: the change left {view} as it was")
            failed += 1
            continue

        command = shlex.split(args.make) + [
            "handoff-readback", f"HANDOFF_DIR={views}", f"HANDOFF_READBACK={folder / 'readback'}",
            "HANDOFF_READBACK_MODES=func", "HANDOFF_READBACK_CORNERS=slow"]
        with open(folder / "make.log", "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
        record = folder / "readback" / "readback.txt"
        lines = record.read_text().splitlines() if record.exists() else []
        found = next((text for text in lines if re.search(expected, text)), None)
        if result.returncode != 0 and found:
            print(f"case {name} PASS: the read-back failed, {found}")
            passed += 1
        else:
            print(f"case {name} FAIL: exit {result.returncode}, no line matches {expected} (see {folder}/make.log)")
            failed += 1

    print(f"{passed} passed, {failed} failed")
    if failed or not passed:
        raise SystemExit(1)


if __name__ == "__main__":
    main()
