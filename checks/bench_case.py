import argparse
import json
import os
import shlex
import sys
import time
from pathlib import Path

from assertions import SHOWN, simulate


# a run is named after its plusargs, with a folder by its last part alone
def run_name(plusargs):
    words = [word.lstrip("+").split("=", 1) for word in plusargs.split()]
    return ",".join(f"{key}={os.path.basename(value)}" for key, value in words)


def check(args):
    design = json.loads(Path(args.design).read_text())
    bench = design["bench"]
    period = design["clocks"][0]["period_ns"]
    sources = design["files"] + args.model + bench["files"]
    for name in sources:
        if not Path(name).is_file():
            print(f"BENCH CASE FAIL: {name} is missing")
            return 1

    # the design's own bench runs of the named tests, with the plusargs given there
    runs = [plusargs for plusargs in bench["plusargs"]
            if any(f"+test={test}" in plusargs.split() for test in args.test)]
    found = {word.split("=", 1)[1] for plusargs in runs for word in plusargs.split()
             if word.startswith("+test=")}
    missing = sorted(set(args.test) - found)
    if missing:
        print(f"BENCH CASE FAIL: {args.design} has no bench run of {' '.join(missing)}")
        return 1

    failed = 0
    for plusargs in runs:
        name = run_name(plusargs)
        command = (shlex.split(os.environ["SIM_RUN"]) + shlex.split(os.environ["SIM_TOP"]) + [bench["top"]]
                   + sources + plusargs.split() + [f"+period_ns={period:g}"])
        start = time.monotonic()
        try:
            problems, failures = simulate(command, Path(args.work) / name)
        except Exception as error:
            problems, failures = [f"could not run: {type(error).__name__}: {error}"], []
        seconds = time.monotonic() - start
        if not problems:
            print(f"pass {name}, {seconds:.1f} s")
            continue
        failed += 1
        print(f"fail {name}, {seconds:.1f} s: {', '.join(problems)}, see {Path(args.work) / name / 'sim.log'}")
        for text, times in failures[:SHOWN]:
            print(f"    {text}" + (f" ({times} times)" if times > 1 else ""))
        if len(failures) > SHOWN:
            print(f"    and {len(failures) - SHOWN} more")

    if failed:
        print(f"BENCH CASE FAIL: {failed} of {len(runs)} runs failed on {args.design}")
        return 1
    print(f"BENCH CASE PASS: {len(runs)} runs on {args.design}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design.json of the RTL and bench")
    parser.add_argument("--test", action="append", required=True, help="bench runs by test name")
    parser.add_argument("--model", action="append", default=[], help="memory and cell models")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    try:
        return check(args)
    except Exception as error:
        print(f"BENCH CASE FAIL: could not run: {type(error).__name__}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
