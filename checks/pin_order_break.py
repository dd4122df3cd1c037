import re
import sys
from pathlib import Path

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
