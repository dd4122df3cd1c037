import sys

source, factor, target = sys.argv[1], float(sys.argv[2]), sys.argv[3]


def scaled(line):
    fields = line.split()
    fields[-1] = f"{float(fields[-1]) * factor:.6g}"
    return " ".join(fields) + "\n"


# ground and coupling capacitances, and each net's total
with open(source) as lines, open(target, "w") as out:
    in_caps = False
    for line in lines:
        if line.startswith("*"):
            in_caps = line.startswith("*CAP")
            if line.startswith("*D_NET"):
                line = scaled(line)
        elif in_caps and line.strip():
            line = scaled(line)
        out.write(line)
