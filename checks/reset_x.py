import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

TIME_LIMIT = 110


def check(args):
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    for name in args.files + args.model:
        if not Path(name).is_file():
            return f"{name} is missing"

    testbench = Path(__file__).with_name("reset_x_tb.sv")
    command = (shlex.split(os.environ["SIM_RUN"]) + shlex.split(os.environ["SIM_TOP"]) + ["reset_x_tb"]
               + args.files + args.model + [str(testbench)])
    if args.netlist:
        command += shlex.split(os.environ["SIM_NETLIST"])
    log = work / "sim.log"
    try:
        with open(log, "w") as out:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=TIME_LIMIT)
    except subprocess.TimeoutExpired:
        return f"simulation ran over {TIME_LIMIT} s"

    text = log.read_text()
    for line in re.findall(r"^(?:reset released|unknown:).*$", text, re.M):
        print(line)
    verdict = re.search(r"RESET X (PASS|FAIL): (.*)", text)
    if verdict is None:
        return f"no verdict from the testbench, exit {result.returncode}, see {log}"
    if verdict[1] == "FAIL" or result.returncode != 0:
        return f"{verdict[2]}, exit {result.returncode}"
    print(f"RESET X PASS: {args.label}, {verdict[2]}")
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("files", nargs="+", help="design sources or netlist")
    parser.add_argument("--model", action="append", default=[], help="memory and cell models")
    parser.add_argument("--netlist", action="store_true", help="gate netlist on the kit's cell models")
    parser.add_argument("--label", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    try:
        failure = check(args)
    except Exception as error:
        failure = f"could not run: {type(error).__name__}: {error}"
    if failure:
        print(f"RESET X FAIL: {args.label}, {failure}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
