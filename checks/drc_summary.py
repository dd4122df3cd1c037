import sys
import xml.etree.ElementTree as tree
from collections import Counter
from pathlib import Path

# markers by rule over every report database of a run
folder = Path(sys.argv[1])
reports = sorted(folder.rglob("*.lyrdb"))
if not reports:
    sys.exit(f"no report database in {folder}")
counts = Counter()
for report in reports:
    root = tree.parse(report).getroot()
    items = root.find("items")
    if items is None:
        sys.exit(f"{report}: no items section")
    for item in items.findall("item"):
        counts[item.findtext("category").strip("'")] += 1
for rule, count in sorted(counts.items()):
    print(f"{rule:40} {count}")
print(f"markers {sum(counts.values())} in {len(counts)} rules, {len(reports)} report databases")
