import sys
from pathlib import Path

# the ten worst hold endpoints on sign-off's extraction, with the flow's
# reading of the same endpoints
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


flow, signoff = read(sys.argv[1]), read(sys.argv[2])
print(f"{'hold endpoint, fast corner (ns)':60s} {'signoff':>8s} {'flow':>8s}")
for name, slack in sorted(signoff.items(), key=lambda item: item[1])[:10]:
    other = f"{flow[name]:8.3f}" if name in flow else f"{'> ' + format(max(flow.values()), '.3f'):>8s}"
    print(f"{name:60s} {slack:8.3f} {other}")
