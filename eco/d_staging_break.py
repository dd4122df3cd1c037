import json
import sys
from pathlib import Path

# The pixel gate reads the pixel unit's input in place of its own row register,
# and the top level feeds that input from the source named.
GATE = ("slsc_pixel.sv", "assign pixel = (row_clamp && lag_sum[15])",
        "assign pixel = (row_tag_clamp && lag_sum[15])")
PIXEL_INPUT = "    .row_tag_clamp(row_tag_clamp),\n    .mean_valid(mean_valid),\n"

COPIES = {
    "register": ("clamp read from the register file", [
        GATE, ("slsc.sv", PIXEL_INPUT, PIXEL_INPUT.replace("(row_tag_clamp)", "(clamp)"))]),
    "scheduler": ("clamp read from the scheduler's row register", [
        GATE, ("slsc.sv", PIXEL_INPUT, PIXEL_INPUT.replace("(row_tag_clamp)", "(row_clamp)"))]),
    "tag": ("clamp read from the pair buffer's row tag", [GATE]),
}

source, target = Path(sys.argv[1]), Path(sys.argv[2])
design = json.loads((source / "design.json").read_text())
for copy in sys.argv[3:]:
    change, edits = COPIES[copy]
    folder = target / copy
    (folder / "rtl").mkdir(parents=True, exist_ok=True)
    files = []
    edited = set()
    for name in design["files"]:
        text = Path(name).read_text()
        changes = [(old, new) for file, old, new in edits if Path(name).name == file]
        for old, new in changes:
            if text.count(old) != 1:
                sys.exit(f"{name} has no single place for the copy {copy}")
            text = text.replace(old, new)
        if changes:
            text = f"// made by eco/d_staging_break.py from {name}, {change}\n" + text
            edited.add(Path(name).name)
        files.append(str(folder / "rtl" / Path(name).name))
        Path(files[-1]).write_text(text)
    if edited != {file for file, _, _ in edits}:
        sys.exit(f"{source}: the sources lack some of the files of the copy {copy}")
    copied = dict(design, files=files)
    (folder / "design.json").write_text(json.dumps(copied, indent=2) + "\n")
    print(f"{folder}: {change}")
