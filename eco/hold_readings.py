import sys
from pathlib import Path

# the ten worst hold endpoints on sign-off's extraction, with the other
# readings of the same endpoints
def read(path):
    slacks = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) != 2:
            sys.exit(f"{path}: unread line: {line}")
        slacks[words[0]] = float(words[1])
    if not slacks:
        sys.exit(f"{path}: no endpoints")
    return slacks


def reading(slacks, name):
    if name in slacks:
        return f"{slacks[name]:8.3f}"
    return f"{'> ' + format(max(slacks.values()), '.3f'):>8s}"


heads = sys.argv[1::2]
readings = [read(path) for path in sys.argv[2::2]]
print(f"{'hold endpoint, fast corner (ns)':56s} " + " ".join(f"{head:>8s}" for head in heads))
for name, _ in sorted(readings[0].items(), key=lambda item: item[1])[:10]:
    print(f"{name:56s} " + " ".join(reading(slacks, name) for slacks in readings))
