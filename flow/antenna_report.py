"""Counts the markers of a KLayout antenna report (.lyrdb).

Usage: python3 flow/antenna_report.py REPORT.lyrdb

Prints one line for each rule with markers and a closing line. Exits 0 when
the report lists the antenna rules and has no marker, 1 when it has markers,
and 2 when the file is missing, cannot be parsed or lists no Ant. rule (a run
that stopped early).
"""
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter


def main(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print(f"antenna: cannot read {path}: {error}")
        return 2
    rules = [name.text for name in root.findall("./categories/category/name")]
    if not any(rule and rule.startswith("Ant.") for rule in rules):
        print(f"antenna: {path} lists no antenna rule")
        return 2
    markers = Counter()
    for item in root.findall("./items/item"):
        category = item.findtext("category", default="?").strip("'")
        markers[category] += 1
    for rule, count in sorted(markers.items()):
        print(f"antenna: {rule}: {count} markers")
    total = sum(markers.values())
    print(f"antenna: {len(rules)} rules, {total} markers")
    return 1 if total else 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    sys.exit(main(sys.argv[1]))
