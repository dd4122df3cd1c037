import json
import sys
from pathlib import Path

FIXED = ("write-back at a fixed cycle: the due word is written in its due cycle, also over a read", [
    ("  assign write_direct = write_due && !read_enable && !wait_valid;\n",
     "  assign write_direct = write_due;\n")])

STEP_PAIRS = ("words paired by step[4:1], halves by step[0], not from the lane's first step", [
    ("  assign read_enable = select_active && !row_first && !select_index[0];\n"
     "  assign read_address = {1'b0, row_line, select_index[4:1]};\n",
     "  assign read_enable = select_active && !row_first && (!select_step[0] || select_index == 5'd0);\n"
     "  assign read_address = {1'b0, row_line, select_step[4:1]};\n"),
    ("  assign product_high = product_index[0] || product_step == 5'd31;\n",
     "  assign product_high = product_step[0];\n"),
    ("  assign due_word = {product_line, product_index[4:1]};\n",
     "  assign due_word = {product_line, product_step[4:1]};\n")])

COPIES = {"fixed": FIXED, "step_pairs": STEP_PAIRS}

source, target = Path(sys.argv[1]), Path(sys.argv[2])
design = json.loads((source / "design.json").read_text())
for copy in sys.argv[3:]:
    change, edits = COPIES[copy]
    folder = target / copy
    (folder / "rtl").mkdir(parents=True, exist_ok=True)
    files = []
    edited = False
    for name in design["files"]:
        text = Path(name).read_text()
        if Path(name).name == "slsc_lane.sv":
            for old, new in edits:
                if text.count(old) != 1:
                    sys.exit(f"{name} has no single place for the copy {copy}")
                text = text.replace(old, new)
            text = f"// made by checks/sp_lane_break.py from {name}, {change}\n" + text
            edited = True
        files.append(str(folder / "rtl" / Path(name).name))
        Path(files[-1]).write_text(text)
    if not edited:
        sys.exit(f"{source}: the sources lack slsc_lane.sv")
    (folder / "design.json").write_text(json.dumps(dict(design, files=files), indent=2) + "\n")
    print(f"{folder}: {change}")
