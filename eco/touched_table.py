import re
import sys
from pathlib import Path

# before and after of each corner, side by side
columns = {}
rows = []
for path in sys.argv[1:]:
    when, source, corner = Path(path).parent.name.split("_")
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
heads = ["slow before", "slow after", "fast before", "fast after"]
print(f"{'path (setup at slow, hold at fast, ns)':44s} " + " ".join(f"{head:>11s}" for head in heads))
for item in rows:
    print(f"{item:44s} " + " ".join(f"{columns.get((item, head), '-'):>11s}" for head in heads))
