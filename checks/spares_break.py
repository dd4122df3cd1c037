import re
import sys
from pathlib import Path

# Takes spare_g00_nand0 out of the layout and joins the output of
# spare_g01_inv0 to the first net of the design's own logic.
source, target = sys.argv[1], Path(sys.argv[2])
removed, joined = "spare_g00_nand0", ("spare_g01_inv0", "Y")
text = open(source).read()

component = re.compile(rf"^\s*- {removed} .*?;\n", re.M | re.S)
if not component.search(text):
    sys.exit(f"{source} has no {removed}")
text = component.sub("", text, count=1)
text = re.sub(r"^COMPONENTS (\d+) ;", lambda found: f"COMPONENTS {int(found.group(1)) - 1} ;", text, count=1, flags=re.M)
text = re.sub(rf" \( {removed} \S+ \)", "", text)

nets = text.index("\nNETS ")
net = re.compile(r"^\s*- (\S+) (\( (?!spare_)\S+ \S+ \))", re.M).search(text, nets)
text = text[:net.end(2)] + f" ( {joined[0]} {joined[1]} )" + text[net.end(2):]

target.parent.mkdir(parents=True, exist_ok=True)
target.write_text(text)
print(f"removed {removed} and joined {joined[0]}/{joined[1]} to {net.group(1)} in {target}")
