"""Give each committed input whose content is unchanged its date of last time back.

usage: python3 content_dates.py REPO_ROOT RECORD

make and the layout flow decide by file dates. Every make calls this first
(flow/common/kit.mk): a file whose checksum equals the one in RECORD gets the
date that RECORD holds for it, and a new or changed file is recorded with its
checksum and its present date. A stage is then redone when the content of a
file that it reads changes, not when only its date does, as after a checkout.
RECORD lies in the build folder, so a fresh build folder starts from the files'
own dates.
"""
import hashlib
import os
import sys

# folders and files of the repository that builds and checks read
INPUTS = ["rtl", "constraints", "flow", "tools", "checks", "tb", "model", "releases", "designs", "signoff", "tests",
          "Makefile"]


def inputs(root):
    for name in INPUTS:
        path = os.path.join(root, name)
        if os.path.isfile(path):
            yield name
        for folder, subfolders, files in os.walk(path):
            subfolders[:] = sorted(entry for entry in subfolders if not entry.startswith("."))
            for entry in sorted(files):
                full = os.path.join(folder, entry)
                if os.path.isfile(full) and not os.path.islink(full):
                    yield os.path.relpath(full, root)


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    root, record_path = sys.argv[1], sys.argv[2]
    record = {}
    if os.path.exists(record_path):
        with open(record_path) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 3:
                    raise SystemExit(f"content_dates: unreadable line in {record_path}: {line!r}")
                record[fields[0]] = (fields[1], int(fields[2]))
    restored = 0
    lines = []
    for name in inputs(root):
        path = os.path.join(root, name)
        digest = checksum(path)
        stat = os.stat(path)
        if name in record and record[name][0] == digest:
            date = record[name][1]
            if stat.st_mtime_ns != date:
                os.utime(path, ns=(stat.st_atime_ns, date))
                restored += 1
        else:
            date = stat.st_mtime_ns
        lines.append(f"{name}\t{digest}\t{date}\n")
    os.makedirs(os.path.dirname(record_path), exist_ok=True)
    temporary = record_path + ".new"
    with open(temporary, "w") as handle:
        handle.writelines(lines)
    os.replace(temporary, record_path)
    print(f"{len(lines)} inputs, {restored} dates given back")


if __name__ == "__main__":
    main()
