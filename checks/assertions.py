import argparse
import json
import os
import re
import shlex
import signal
import subprocess
import sys
import time
from pathlib import Path

TIME_LIMIT = 60
SHOWN = 6


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


# failure lines, each with the indented lines that continue it
# Lines that differ only in the values they print are grouped, so numbers are
# masked in the key, except after a colon, where they give the source line.
def failure_lines(lines):
    patterns = [re.compile(os.environ["SIM_ASSERT_FAIL"]), re.compile(os.environ["SIM_ERROR"])]
    found = {}
    for index, line in enumerate(lines):
        if not (any(pattern.search(line) for pattern in patterns) or line.startswith(("BENCH FAIL", "ERROR"))):
            continue
        key = re.sub(r"(?<![:\d])\d+", "#", line)
        if key not in found:
            text = [line.strip()]
            for follow in lines[index + 1:]:
                if not follow[:1].isspace() or not follow.strip():
                    break
                text.append(follow.strip())
            found[key] = [" ".join(" ".join(text).split()), 0]
        found[key][1] += 1
    return list(found.values())


def simulate(command, folder):
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "command.txt").write_text(shlex.join(command) + "\n")
    log = folder / "sim.log"
    messages = folder / "messages.log"

    # the simulator runs its work in a child process, so a run over time
    # is ended as a whole process group
    with open(log, "w") as out, open(messages, "w") as err:
        process = subprocess.Popen(command, stdout=out, stderr=err, start_new_session=True)
        try:
            status = process.wait(timeout=TIME_LIMIT)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return [f"ran over {TIME_LIMIT} s"], []

    # the last line is judged on the bench's own output, because the memory
    # models' timing warnings come on the other stream at any time
    lines = log.read_text(errors="replace").splitlines()
    printed = [line.strip() for line in lines if line.strip()]
    if not printed:
        return [f"printed nothing, exit {status}"], failure_lines(messages.read_text(errors="replace").splitlines())
    problems = []
    if status != 0:
        problems.append(f"exit {status}")
    if printed[-1] != "BENCH PASS":
        problems.append(f"last line '{printed[-1]}'")
    failures = failure_lines(lines) + failure_lines(messages.read_text(errors="replace").splitlines())
    if failures:
        count = sum(times for _, times in failures)
        problems.append(f"{count} failed assertions or errors")
    return problems, failures


def check(args):
    design = json.loads(Path(args.design).read_text())
    bench = design["bench"]
    period = design["clocks"][0]["period_ns"]
    sources = args.files + args.model + bench["files"] + args.checkers
    for name in sources:
        if not Path(name).is_file():
            print(f"ASSERTIONS FAIL: {name} is missing")
            return 1
    if not bench["plusargs"]:
        print("ASSERTIONS FAIL: design.json lists no bench run")
        return 1

    failed = 0
    for plusargs in bench["plusargs"]:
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

    runs = len(bench["plusargs"])
    if failed:
        print(f"ASSERTIONS FAIL: {failed} of {runs} runs failed")
        return 1
    print(f"ASSERTIONS PASS: {runs} runs with {' '.join(args.checkers)}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("files", nargs="+", help="design sources")
    parser.add_argument("--model", action="append", default=[], help="memory and cell models")
    parser.add_argument("--checkers", action="append", required=True, help="files of bound checkers")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    try:
        return check(args)
    except Exception as error:
        print(f"ASSERTIONS FAIL: could not run: {type(error).__name__}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
