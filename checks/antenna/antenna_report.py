"""Violations of the kit's antenna rules (Ant.a to Ant.i) from one run of its KLayout antenna deck.

usage: python3 antenna_report.py RUN_DIR GDS TOP

Exits 1 when the run left no readable report, when a rule of the deck is missing from the report, or when
any rule has a marker.
"""
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
RULES = (["Ant.a", "Ant.c"] + [f"Ant.{kind}_{metal}" for metal in METALS for kind in "be"]
         + [f"Ant.{kind}_{via}" for via in VIAS for kind in "df"] + ["Ant.g", "Ant.h", "Ant.i"])

# the ratio that each cumulative rule compares, as the deck tags it
RATIO_TAGS = dict(zip(METALS, ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1",
                               "sum_m1_tm2"]))
RATIO_TAGS.update(zip(VIAS, ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2"]))
LISTED = 20

run, gds, top = Path(sys.argv[1]), sys.argv[2], sys.argv[3]
reports = sorted(run.glob("*_antenna.lyrdb"))
if len(reports) != 1:
    sys.exit(f"antenna: expected one report in {run}, found {len(reports)}")
try:
    root = ElementTree.parse(reports[0]).getroot()
except (ElementTree.ParseError, OSError) as error:
    sys.exit(f"antenna: {reports[0]} does not read: {error}")
if root.findtext("top-cell") != top:
    sys.exit(f"antenna: {reports[0]} is of top cell {root.findtext('top-cell')}, not {top}")

found = {category.findtext("name") for category in root.iter("category") if category.findtext("name")}
missing = [rule for rule in RULES if rule not in found]
if missing:
    sys.exit(f"antenna: {reports[0]} holds no result for {' '.join(missing)}")


def marker(item):
    values = [value.text or "" for value in item.iter("value")]
    shape = next((value for value in values if not value.startswith("[#")), "")
    points = [tuple(float(number) for number in pair.split(",")) for pair in re.findall(r"[-0-9.e]+,[-0-9.e]+", shape)]
    tags = {}
    for value in values:
        tagged = re.match(r"\[#(\w+)\] float: (\S+)", value)
        if tagged:
            tags[tagged.group(1)] = float(tagged.group(2))
    return points, tags


counts = dict.fromkeys(RULES, 0)
places = []
for item in root.iter("item"):
    rule = (item.findtext("category") or "").strip("'")
    if rule not in counts:
        sys.exit(f"antenna: {reports[0]} holds a marker of unknown rule {rule}")
    counts[rule] += 1
    points, tags = marker(item)
    layer = rule.split("_", 1)[1] if "_" in rule else ""
    ratio = tags.get(RATIO_TAGS.get(layer, ""))
    box = ""
    if points:
        xs, ys = [point[0] for point in points], [point[1] for point in points]
        box = f"({min(xs):.3f}, {min(ys):.3f}) to ({max(xs):.3f}, {max(ys):.3f}) um"
    places.append(f"{rule} in {item.findtext('cell')} at {box}"
                  + (f", ratio {ratio:.1f}" if ratio is not None else "")
                  + (", with diode" if tags.get("has_diode") else ""))

elapsed = ""
for log in sorted(run.glob("drc_run_*.log")):
    timed = re.search(r"Total DRC Run time: ([0-9.]+) seconds", log.read_text())
    if timed:
        elapsed = f", {float(timed.group(1)):.0f} s"

total = sum(counts.values())
deck = re.search(r"script='([^']*)'", root.findtext("generator") or "")
print(f"{gds} ({top}), {deck.group(1) if deck else 'kit antenna deck'}{elapsed}")
print(f"{'rule':<18} markers")
for rule in RULES:
    print(f"{rule:<18} {counts[rule]}")
for place in places[:LISTED]:
    print(f"FAIL {place}")
if len(places) > LISTED:
    print(f"FAIL and {len(places) - LISTED} more, in {reports[0]}")
print(f"antenna-strict: {'FAIL' if total else 'PASS'}, {total} markers in {len(RULES)} rules")
sys.exit(1 if total else 0)
