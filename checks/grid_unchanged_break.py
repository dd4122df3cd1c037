import re
import sys
from pathlib import Path

# Moves the first TopMetal1 strap of the special nets 1 um to the right.
source, target = sys.argv[1], Path(sys.argv[2])
text = open(source).read()
start = text.index("\nSPECIALNETS ")
strap = re.compile(r"TopMetal1 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)").search(text, start)
if not strap:
    sys.exit(f"{source} has no TopMetal1 strap")
moved = strap.group(0).replace(f"( {strap.group(2)} ", f"( {int(strap.group(2)) + 1000} ", 1)
if strap.group(4) != "*":
    moved = moved.replace(f"( {strap.group(4)} ", f"( {int(strap.group(4)) + 1000} ")
text = text[:strap.start()] + moved + text[strap.end():]
target.parent.mkdir(parents=True, exist_ok=True)
target.write_text(text)
print(f"moved {strap.group(0)} to {moved} in {target}")
