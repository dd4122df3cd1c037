import sys

# A copy of a DEF with its first memory moved by 10 um and 301 more cells,
# which the layout comparison must refuse.
source, target = sys.argv[1], sys.argv[2]
EXTRA = 301

with open(source) as lines, open(target, "w") as out:
    inside = False
    moved = None
    for line in lines:
        words = line.split()
        if words[:1] == ["COMPONENTS"]:
            inside = True
            out.write(f"COMPONENTS {int(words[1]) + EXTRA} ;\n")
            continue
        if inside and words[:2] == ["END", "COMPONENTS"]:
            for index in range(EXTRA):
                out.write(f"    - fixture_extra_{index} sg13g2_inv_1 + PLACED ( 20160 22680 ) N ;\n")
            inside = False
        if inside and moved is None and "FIXED" in words and words[2].startswith("RM_IHPSG13_"):
            at = words.index("(")
            words[at + 1] = str(int(words[at + 1]) + 10000)
            moved = words[1]
            line = "    " + " ".join(words) + "\n"
        out.write(line)

if moved is None:
    sys.exit(f"{source}: no memory to move")
print(f"wrote {target}: {moved} moved by 10 um, {EXTRA} cells added")
