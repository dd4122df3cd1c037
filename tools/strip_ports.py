#!/usr/bin/env python3
"""Copy a flat netlist with some output ports turned into plain wires."""
import re
import sys


def main():
    source, target, *ports = sys.argv[1:]
    text = open(source).read()
    for port in ports:
        text, declared = re.subn(rf"^(\s*)output(\s+\[[^\]]+\])?\s+{re.escape(port)}\s*;",
                                 rf"\1wire\2 {port};", text, flags=re.M)
        if not declared:
            sys.exit(f"{source}: no output {port}")
        text = re.sub(rf"(module\s+\w+\s*\()([^;]*?)\)\s*;",
                      lambda m: m.group(1) + ", ".join(
                          p.strip() for p in m.group(2).split(",") if p.strip() != port) + ");",
                      text, count=1, flags=re.S)
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
