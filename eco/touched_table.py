import re
import sys
from pathlib import Path

# each corner's columns side by side, in the order the folders are given
columns = {}
rows = []
whens = []
for path in sys.argv[1:]:
    parts = Path(path).parent.name.split("_")
    when, corner = parts[0], parts[-1]
    if when not in whens:
        whens.append(when)
    lines = Path(path).read_text().splitlines()[1:]
    for line in lines:
        match = re.match(r"(.*?)\s+(\S+)$", line)
        if not match:
            sys.exit(f"{path}: unread line: {line}")
        item, slack = match.groups()
        item = re.sub(r" \(before: .*\)$", "", item)
        if item not in rows:
            rows.append(item)
        columns[(item, f"{corner} {when}")] = slack
heads = [f"{corner} {when}" for corner in ("slow", "fast") for when in whens]
width = max([11] + [len(head) for head in heads])
label = max([44] + [len(item) for item in rows])
print(f"{'path (setup at slow, hold at fast, ns)':{label}s} " + " ".join(f"{head:>{width}s}" for head in heads))
for item in rows:
    print(f"{item:{label}s} " + " ".join(f"{columns.get((item, head), '-'):>{width}s}" for head in heads))
