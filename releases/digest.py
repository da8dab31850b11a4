"""Write or check a release's layout record: a SHA-256 digest of each file.

A GDS file is digested with its library and structure dates zeroed, since the
stream writer stamps the time of writing. Other files are digested as they are.

    digest.py write RECORD FILE...      paths as given, relative to the current folder
    digest.py check RECORD              exit 1 on a missing file or a differing digest
"""
import hashlib
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "common"))
from gds_same import records_without_dates  # noqa: E402


def digest(path):
    if path.endswith(".gds"):
        data = records_without_dates(path)
    else:
        with open(path, "rb") as handle:
            data = handle.read()
    return hashlib.sha256(data).hexdigest()


def write(record, paths):
    with open(record, "w") as out:
        for path in paths:
            out.write(f"{digest(path)}  {path}\n")


def check(record):
    failed = 0
    with open(record) as lines:
        rows = [line.rstrip("\n") for line in lines if line.strip()]
    if not rows:
        print(f"{record}: no rows")
        return 1
    for row in rows:
        expected, separator, path = row.partition("  ")
        if not separator or len(expected) != 64:
            print(f"{record}: unparsed line: {row}")
            failed += 1
            continue
        try:
            found = digest(path)
        except OSError as error:
            print(f"{path}: FAILED ({error.strerror})")
            failed += 1
            continue
        if found != expected:
            print(f"{path}: FAILED (digest {found[:12]}, record {expected[:12]})")
            failed += 1
        else:
            print(f"{path}: OK")
    return 1 if failed else 0


if __name__ == "__main__":
    if len(sys.argv) >= 3 and sys.argv[1] == "check":
        sys.exit(check(sys.argv[2]))
    if len(sys.argv) >= 4 and sys.argv[1] == "write":
        write(sys.argv[2], sys.argv[3:])
        sys.exit(0)
    print(__doc__)
    sys.exit(2)
