#!/usr/bin/env python3
"""Reads the stricter antenna deck's report (scripts/antenna_strict.sh).

    scripts/antenna_report.py REPORT.lyrdb

A marker of a cumulative metal rule without a diode (Ant.b_LAYER) stands
while its ratio is at most STAND times the rule's limit: the sign-off
command's notes on this kit ('signoff help closing', ihp-sg13g2) allow a
ratio up to 220 against the limit of 200 in this deck. Each such gate is
listed. A higher ratio, and any marker of another rule, fails. A report that
lacks one of the deck's rules, or a marker that can't be read, fails too.

Exit 0 on PASS, 1 on FAIL.
"""
import re
import sys
import xml.etree.ElementTree as ET

STAND = 1.1

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
# The deck's cumulative ratio for each metal step, as it names it.
RATIO_TAG = {
    "Metal1": "m1_ratio",
    "Metal2": "sum_m1_m2",
    "Metal3": "sum_m1_m3",
    "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5",
    "TopMetal1": "sum_m1_tm1",
    "TopMetal2": "sum_m1_tm2",
}
RULES = (
    ["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]
    + [f"Ant.{k}_{m}" for k in "be" for m in METALS]
    + [f"Ant.{k}_{v}" for k in "df" for v in VIAS]
)


def fail(text):
    print(f"FAIL antenna: {text}")
    sys.exit(1)


def main():
    if len(sys.argv) != 2:
        print(__doc__, file=sys.stderr)
        sys.exit(2)
    try:
        root = ET.parse(sys.argv[1]).getroot()
    except (OSError, ET.ParseError) as error:
        fail(f"report not read: {error}")

    limits = {}
    categories = root.find("categories")
    for category in categories if categories is not None else []:
        name = category.findtext("name", "")
        limits[name] = category.findtext("description", "")
    missing = [rule for rule in RULES if rule not in limits]
    if missing:
        fail(f"the report lacks rules {', '.join(missing)}, so the deck did not run whole")
    metal_limit = {}
    for metal in METALS:
        found = re.search(r"= ([0-9.]+)\.$", limits[f"Ant.b_{metal}"])
        if not found:
            fail(f"no limit in the description of Ant.b_{metal}")
        metal_limit[metal] = float(found.group(1))

    gates = {}
    others = []
    items = root.find("items")
    for item in items if items is not None else []:
        rule = item.findtext("category", "").strip("'")
        values = [value.text or "" for value in item.find("values")]
        polygon = next((v for v in values if v.startswith("polygon: ")), None)
        if rule not in limits or polygon is None:
            fail(f"marker not read: rule '{rule}', values {values[:2]}")
        points = [tuple(map(float, p.split(","))) for p in polygon[10:-1].split(";")]
        xs, ys = zip(*points)
        # The deck reports a marker in the cell that holds it, in that cell's
        # coordinates.
        cell = item.findtext("cell", "?")
        place = f"{cell} ({(min(xs) + max(xs)) / 2:.2f}, {(min(ys) + max(ys)) / 2:.2f})"
        if not rule.startswith("Ant.b_"):
            others.append(f"{rule} at {place}")
            continue
        metal = rule[len("Ant.b_"):]
        tag = f"[#{RATIO_TAG[metal]}] float: "
        ratio = next((float(v[len(tag):]) for v in values if v.startswith(tag)), None)
        if ratio is None:
            fail(f"marker of {rule} at {place} has no value {RATIO_TAG[metal]}")
        # One gate has a marker at each metal step from the first over the
        # limit up; the lowest step and the highest ratio are listed.
        first, worst = gates.get(place, (metal, 0.0))
        if METALS.index(metal) < METALS.index(first):
            first = metal
        gates[place] = (first, max(worst, ratio))

    broken = []
    for place, (metal, ratio) in sorted(gates.items(), key=lambda g: -g[1][1]):
        limit = metal_limit[metal]
        word = "STANDS" if ratio <= STAND * limit else "FAIL"
        print(f"{word} gate in {place} um: ratio {ratio:.1f} from {metal} on "
              f"(limit {limit:g}, stands up to {STAND * limit:g})")
        if word == "FAIL":
            broken.append(place)
    for marker in others:
        print(f"FAIL marker {marker}")

    worst = max((ratio for _, ratio in gates.values()), default=0.0)
    summary = (f"{len(gates)} gates over the metal limit, worst ratio {worst:.1f}; "
               f"{len(broken)} over {STAND} times the limit; {len(others)} markers of other rules")
    if broken or others:
        fail(summary)
    print(f"PASS antenna: {summary}")


if __name__ == "__main__":
    main()
