#!/usr/bin/env python3
"""Runs of the testbench side by side, with the simulator command after --."""

import argparse
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def simulate(test, args):
    log = args.work / f"{test}.log"
    command = [word.replace("{files}", str(args.files)).replace("{cache}", str(args.work / "cache"))
               for word in args.command]
    command += [f"+test={test}", f"+period_ns={args.period_ns}"]
    began = time.monotonic()
    with open(log, "w") as out:
        try:
            status = subprocess.run(command, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            status = None
    lines = log.read_text().splitlines()
    return {
        "test": test,
        "seconds": time.monotonic() - began,
        "status": "timeout" if status is None else str(status),
        "passed": status == 0 and "BENCH PASS" in lines,
        "failures": [line for line in lines if line.startswith("BENCH FAIL")],
        "log": log,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--files", type=Path, required=True, help="the bench's file list")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--tests", required=True, help="bench runs, separated by spaces or commas")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--jobs", type=int, default=1, help="simulations side by side")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds a simulation may take")
    parser.add_argument("command", nargs=argparse.REMAINDER,
                        help="-- and the simulator command, with {files} for the file list and {cache} for its work folder")
    args = parser.parse_args()
    if args.command[:1] == ["--"]:
        args.command = args.command[1:]
    if not args.command or not any("{files}" in word for word in args.command):
        parser.error("the simulator command after -- must hold {files}")
    tests = [test for test in re.split(r"[\s,]+", args.tests) if test]
    if not tests:
        parser.error("no tests given")
    if not args.files.is_file():
        print(f"FAIL no file list {args.files}")
        return 1
    args.files = args.files.resolve()
    args.work = args.work.resolve()
    args.work.mkdir(parents=True, exist_ok=True)

    # The first run builds the cache alone and the rest share it
    results = [simulate(tests[0], args)]
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        results += list(pool.map(lambda test: simulate(test, args), tests[1:]))

    rows = [f"{'test':<14} {'seconds':>8} {'exit':>7}  verdict"]
    for result in results:
        rows.append(f"{result['test']:<14} {result['seconds']:8.1f} {result['status']:>7}  "
                    f"{'PASS' if result['passed'] else 'FAIL'}")
    failed = [result for result in results if not result["passed"]]
    rows.append(f"bench: {len(results) - len(failed)} of {len(results)} runs passed on {args.files}")
    (args.work / "results.txt").write_text("\n".join(rows) + "\n")
    print("\n".join(rows))
    for result in failed:
        for line in result["failures"][:5]:
            print(f"{result['test']}: {line}")
        print(f"{result['test']}: see {result['log']}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
