import re
import sys
from pathlib import Path

# With --swap, exchanges scan_en and scan_in[0] in a pin page, so that the
# west edge's order breaks while every position stays.
if sys.argv[1:2] == ["--swap"]:
    source, target = sys.argv[2], Path(sys.argv[3])
    lines = open(source).read().split("\n")
    rows = [index for index, line in enumerate(lines) if line.split()[:1] in (["scan_en"], ["scan_in[0]"])]
    if len(rows) != 2:
        sys.exit(f"{source}: scan_en and scan_in[0] are not listed once each")
    first, second = rows
    names = [lines[first].split()[0], lines[second].split()[0]]
    lines[first] = lines[first].replace(names[0], names[1].ljust(len(names[0])), 1)
    lines[second] = lines[second].replace(names[1], names[0].ljust(len(names[1])), 1)
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text("\n".join(lines))
    print(f"swapped {names[0]} and {names[1]} in {target}")
    sys.exit(0)

# Moves s_chan_tdata[3] up the notch edge by two Metal3 tracks (0.84 um).
source, target = sys.argv[1], Path(sys.argv[2])
pin = "s_chan_tdata[3]"
text = open(source).read()
start = text.index(f"  PIN {pin}\n")
end = text.index(f"  END {pin}\n", start)
rectangle = re.compile(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;")
found = rectangle.search(text, start, end)
left, bottom, right, top = (float(value) for value in found.groups())
moved = f"RECT  {left:.3f} {bottom + 0.84:.3f} {right:.3f} {top + 0.84:.3f} ;"

target.parent.mkdir(parents=True, exist_ok=True)
with open(target, "w") as out:
    out.write(text[:found.start()] + moved + text[found.end():])
print(f"moved {pin} from y {bottom:.3f} to {bottom + 0.84:.3f} in {target}")
