import re
import sys

# An SDC for the chip must read the same anywhere, so it may not source a
# file, reach for the environment or name a path of this machine.
hazards = [
    (re.compile(r"(^|[;\[{])\s*source\b"), "sources a file"),
    (re.compile(r"(^|[\s{\"'\[])(/|~/)\w"), "names an absolute path"),
    (re.compile(r"\$(::)?env\b|\binfo\s+script\b|\[\s*file\s"), "reads its own location or the environment"),
]
if len(sys.argv) < 2:
    sys.exit("usage: sdc_alone.py SDC...")
failed = 0
for path in sys.argv[1:]:
    for number, line in enumerate(open(path), 1):
        for pattern, problem in hazards:
            if pattern.search(line):
                print(f"fail: {path}:{number} {problem}: {line.strip()}")
                failed += 1
if failed:
    print(f"SDC CHECK FAIL: {failed} findings")
    sys.exit(1)
print(f"SDC CHECK PASS: {', '.join(sys.argv[1:])}")
