#!/usr/bin/env python3
"""Summarise a KLayout report database of the stricter antenna check.

Usage: antenna_report.py REPORT.lyrdb [--expect-markers]

Prints one line per rule with markers and a verdict line. A report that lacks any of the deck's
31 rules is from a run that did not end, and fails. Without --expect-markers it exits 0 only
for a report that parses and holds no marker; with it (the bad-input case) only for one that holds
at least one Ant.b or Ant.d marker. A missing or unreadable report fails either way.
"""
import sys
import xml.etree.ElementTree as ET
from collections import Counter

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
# Every rule the deck writes; a report without one of them is from a run that did not end
RULES = (["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]
         + [f"Ant.{k}_{m}" for m in METALS for k in "be"]
         + [f"Ant.{k}_{v}" for v in VIAS for k in "df"])


def main():
    args = [a for a in sys.argv[1:] if not a.startswith("--")]
    expect = "--expect-markers" in sys.argv[1:]
    if len(args) != 1:
        sys.exit(__doc__)
    try:
        root = ET.parse(args[0]).getroot()
    except (OSError, ET.ParseError) as error:
        print(f"ANTENNA ERROR: report not read: {error}")
        return 1
    if root.tag != "report-database" or root.find("categories") is None or root.find("items") is None:
        print("ANTENNA ERROR: not a report database with categories and items")
        return 1
    names = {c.findtext("name", "").strip("'") for c in root.find("categories").findall("category")}
    missing = [rule for rule in RULES if rule not in names]
    if missing:
        print(f"ANTENNA ERROR: the report lacks {len(missing)} of the deck's rules: {', '.join(missing)}")
        return 1
    counts = Counter()
    for item in root.find("items").findall("item"):
        category = item.findtext("category")
        if category is None:
            print("ANTENNA ERROR: a marker without a rule")
            return 1
        counts[category.strip("'")] += 1
    for rule, count in sorted(counts.items()):
        print(f"rule {rule}: {count} markers")
    total = sum(counts.values())
    if expect:
        ratio_rules = [r for r in counts if r.startswith(("Ant.b", "Ant.d"))]
        if ratio_rules:
            print(f"ANTENNA CASE CAUGHT: {total} markers, ratio rules {', '.join(sorted(ratio_rules))}")
            return 0
        print(f"ANTENNA CASE MISSED: {total} markers and none on a ratio rule")
        return 1
    print(f"ANTENNA {'PASS' if total == 0 else 'FAIL'}: {total} markers")
    return 0 if total == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
