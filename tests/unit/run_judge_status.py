#!/usr/bin/env python3
"""Frame-end status check of release 2.2 under 1.2's bench, with its bad cases; the simulator command follows --."""

import argparse
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent

JUDGE = re.compile(r"^JUDGE STATUS: (\d+) made, (\d+) entered, (\d+) dropped, (\d+) cycles waiting \((\d+) for a tile row, (\d+) for room\), "
                   r"(\d+) waits longer than a cycle \(longest (\d+)\), (\d+) cycles behind a defect record, (\d+) errors")
RING = re.compile(r"^RING STATUS: (\d+) loads, (\d+) copies, (\d+) copies with bit 5 high, (\d+) errors")

# What the good runs must reach between them, so that a pass is not vacuous
COVERAGE = (("made", "frame-end records made"), ("dropped", "frame-end records dropped"),
            ("tile", "waits for a tile row"), ("room", "waits for room"),
            ("long", "waits longer than a cycle"), ("held", "cycles behind a defect record"),
            ("wait_copies", "status copies with bit 5 high"))


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def file_list(rtl, args, folder, defines):
    """The bench's list with its RTL taken from rtl and the checker added."""
    lines = [f"+define+{define}" for define in defines]
    bench = []
    for line in args.bench_files.read_text().splitlines():
        word = line.strip()
        if not word:
            continue
        if word.startswith("-") or word.startswith("+"):
            lines.append(word)
        elif Path(word).suffix == ".sv":
            bench.append(word)
        else:
            source = rtl / Path(word).name
            if not source.is_file():
                fail(f"{source} is missing, which {args.bench_files} names as {word}")
            lines.append(str(source))
    if not bench:
        fail(f"{args.bench_files} names no bench")
    lines += [str(args.checker)] + bench
    folder.mkdir(parents=True, exist_ok=True)
    files = folder / "files.f"
    files.write_text("\n".join(lines) + "\n")
    return files


def simulate(test, files, folder, args):
    log = folder / "logs" / f"{test}.log"
    log.parent.mkdir(parents=True, exist_ok=True)
    command = [word.replace("{files}", str(files)).replace("{cache}", str(folder / "cache"))
               for word in args.command]
    command += [f"+test={test}", f"+period_ns={args.period_ns}"]
    began = time.monotonic()
    with open(log, "w") as out:
        try:
            status = subprocess.run(command, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
        except OSError as error:
            out.write(f"{error}\n")
            status = "not started"
    lines = log.read_text().splitlines()
    judge = next((JUDGE.match(line) for line in lines if JUDGE.match(line)), None)
    ring = next((RING.match(line) for line in lines if RING.match(line)), None)
    result = {
        "test": test,
        "seconds": time.monotonic() - began,
        "status": str(status),
        "bench": "BENCH PASS" in lines,
        "judge": judge,
        "ring": ring,
        "failures": [line for line in lines if "STATUS FAIL" in line or "BENCH FAIL" in line],
        "lines": lines,
        "log": log,
    }
    result["passed"] = (status == 0 and result["bench"] and judge is not None and ring is not None
                        and judge.group(10) == "0" and ring.group(4) == "0" and not result["failures"])
    return result


def read_case(path):
    fields = {"target": "", "test": "", "expect": "", "rtl": "newer", "define": []}
    for line in path.read_text().splitlines():
        match = re.match(r"^# (target|test|expect|rtl|define): (.*)$", line)
        if match:
            key, value = match.group(1), match.group(2).strip()
            if key == "define":
                fields["define"].append(value)
            else:
                fields[key] = value
    if not fields["test"] or not fields["expect"] or fields["rtl"] not in ("newer", "older"):
        fail(f"bad case {path} lacks a test or expect line, or names no known RTL")
    if fields["rtl"] == "newer" and not fields["target"]:
        fail(f"bad case {path} changes the newer RTL but names no target")
    return fields


def run_case(path, args):
    """A bad case passes when its run fails with the expected line."""
    case = read_case(path)
    folder = args.work / "cases" / path.stem
    shutil.rmtree(folder, ignore_errors=True)
    rtl = folder / "rtl"
    shutil.copytree(getattr(args, case["rtl"]), rtl)
    if case["target"]:
        target = rtl / case["target"]
        before = target.read_text()
        edited = subprocess.run(["sed", "-f", str(path), str(target)], capture_output=True, text=True)
        if edited.returncode != 0:
            return path.stem, False, f"sed failed: {edited.stderr.strip()}"
        if edited.stdout == before:
            return path.stem, False, "the case changed nothing"
        target.write_text(edited.stdout)
    files = file_list(rtl, args, folder, case["define"])
    result = simulate(case["test"], files, folder, args)
    if result["passed"]:
        return path.stem, False, "the case was accepted"
    expect = re.compile(case["expect"])
    seen = next((line for line in result["lines"] if expect.search(line)), None)
    if seen is None:
        return path.stem, False, f"the run failed without '{case['expect']}' ({result['status']}, see {result['log']})"
    return path.stem, True, seen.strip()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--newer", type=Path, required=True, help="folder of 2.2's RTL")
    parser.add_argument("--older", type=Path, required=True, help="folder of 2.0's RTL, for the bad case that runs on it")
    parser.add_argument("--bench-files", type=Path, required=True, help="the bench's file list")
    parser.add_argument("--checker", type=Path, default=ROOT / "tests" / "unit" / "judge_status_check.sv")
    parser.add_argument("--cases", type=Path, default=ROOT / "tests" / "cases" / "judge_status")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--tests", required=True, help="bench runs of the good RTL, separated by spaces or commas")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--jobs", type=int, default=1, help="simulations side by side")
    parser.add_argument("--timeout", type=int, default=900, help="seconds a simulation may take")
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
    for name in ("newer", "older", "bench_files", "checker", "cases", "work"):
        setattr(args, name, getattr(args, name).resolve())
    for path in (args.newer, args.older, args.cases):
        if not path.is_dir():
            fail(f"{path} is missing")
    cases = sorted(args.cases.glob("*.sed"))
    if not cases:
        fail(f"no bad cases in {args.cases}")
    shutil.rmtree(args.work, ignore_errors=True)
    args.work.mkdir(parents=True)

    # Good runs and bad cases side by side
    good = args.work / "good"
    files = file_list(args.newer, args, good, [])
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        runs = [pool.submit(simulate, test, files, good, args) for test in tests]
        checks = [pool.submit(run_case, path, args) for path in cases]
        runs = [run.result() for run in runs]
        checks = [check.result() for check in checks]

    report = []
    totals = {name: 0 for name, _ in COVERAGE}
    for run in runs:
        judge, ring = run["judge"], run["ring"]
        if judge:
            totals["made"] += int(judge.group(1))
            totals["dropped"] += int(judge.group(3))
            totals["tile"] += int(judge.group(5))
            totals["room"] += int(judge.group(6))
            totals["long"] += int(judge.group(7))
            totals["held"] += int(judge.group(9))
        if ring:
            totals["wait_copies"] += int(ring.group(3))
        state = "PASS" if run["passed"] else "FAIL"
        report.append(f"{state} {run['test']} ({run['seconds']:.0f} s, exit {run['status']}, "
                      f"bench {'pass' if run['bench'] else 'fail'})")
        report += [f"  {judge.group(0) if judge else 'no JUDGE STATUS line'}",
                   f"  {ring.group(0) if ring else 'no RING STATUS line'}"]
        report += [f"  {line}" for line in run["failures"][:3]]
    missing = [text for name, text in COVERAGE if totals[name] == 0]
    if missing:
        report.append(f"FAIL the good runs reach no {', '.join(missing)}")
    for name, rejected, line in checks:
        report.append(f"{'rejected' if rejected else 'FAIL'} bad case {name}: {line}")

    (args.work / "results.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))
    if missing or not all(run["passed"] for run in runs) or not all(rejected for _, rejected, _ in checks):
        sys.exit(1)
    print(f"PASS {len(runs)} runs on {args.newer}, {len(checks)} bad cases rejected")


if __name__ == "__main__":
    main()
