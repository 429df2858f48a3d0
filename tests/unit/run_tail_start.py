#!/usr/bin/env python3
"""Start of a frame's first tail line under 2.3's paced run, with a checker bound into the block:
with no gap before each frame it must start together with the next frame's line 0, and with the
case's gaps on its timer no earlier than 2 cycles after the last pixel. With its bad cases; the
simulator command follows --."""

import argparse
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent

TAIL = re.compile(r"^TAIL START: (\d+) frame starts, (\d+) in the cycle after the previous pixel with the ending "
                  r"frame's tail lines all to start, (\d+) with the first tail line in the same cycle, (\d+) first tail "
                  r"lines on the timer, the earliest (-?\d+) cycles after the frame's last pixel, (\d+) errors$")
# The least distance that the specification allows between the last pixel
# and a first tail line on its timer, which the case's paused frames reach
TIMER_BOUND = 2
TEST = "paced"
# The bench reads its case from this folder, relative to where it runs
CASE_PATH = Path("build") / "release-2.3" / "cases" / TEST
# Frame words of a case: 16 a frame from word 64, the gap before the frame's
# first line in its word 8; word 1 is the number of frames
FRAME_BASE = 64
FRAME_WORDS = 16
GAP_WORD = 8


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_params(path):
    words = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("//"):
            continue
        match = re.match(r"^@([0-9a-fA-F]+)\s+([0-9a-fA-F]+)$", text)
        if not match:
            fail(f"{path}:{number}: unparsed line '{text}'")
        words[int(match.group(1), 16)] = (number - 1, int(match.group(2), 16))
    return words


def write_case(source, folder, gaps):
    """A copy of the case, with every frame after the first started with no gap if gaps is 'zero'."""
    target = folder / CASE_PATH
    shutil.rmtree(target, ignore_errors=True)
    shutil.copytree(source, target)
    if gaps == "keep":
        return 0
    params = target / "params.hex"
    words = read_params(params)
    if 1 not in words:
        fail(f"{params} has no frame count in word 1")
    frames = words[1][1]
    lines = params.read_text().splitlines()
    changed = 0
    for frame in range(1, frames):
        address = FRAME_BASE + FRAME_WORDS * frame + GAP_WORD
        if address not in words:
            fail(f"{params} has no gap word for frame {frame}")
        index, value = words[address]
        if value != 0:
            lines[index] = f"@{address:x} {0:08x}"
            changed += 1
    params.write_text("\n".join(lines) + "\n")
    return changed


def file_list(rtl, args, folder):
    """The bench's list with its RTL taken from rtl and the checker added, all paths absolute."""
    lines = []
    bench = []
    for line in args.bench_files.read_text().splitlines():
        word = line.strip()
        if not word:
            continue
        if word.startswith("-") or word.startswith("+"):
            lines.append(word)
        elif Path(word).suffix == ".sv":
            bench.append(str((ROOT / word).resolve()))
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


def judge(result, check):
    """What a run must show: 'shared' for the case without gaps, 'timer' for the case as it is."""
    tail = result["tail"]
    if result["status"] != "0" or not result["bench"] or tail is None or tail.group(6) != "0" or result["failures"]:
        return False
    if check == "shared":
        if int(tail.group(2)) == 0:
            result["lines"].append("TAIL START FAIL no frame started in the cycle after the previous pixel")
            return False
        return int(tail.group(3)) == int(tail.group(2))
    if int(tail.group(4)) == 0 or int(tail.group(5)) != TIMER_BOUND:
        result["lines"].append(f"TAIL START FAIL no first tail line on its timer {TIMER_BOUND} cycles after the frame's last pixel")
        return False
    return True


def simulate(files, folder, args, check):
    log = folder / f"{TEST}.log"
    command = [word.replace("{files}", str(files)).replace("{cache}", str(folder / "cache"))
               for word in args.command]
    command += [f"+test={TEST}", f"+period_ns={args.period_ns}"]
    began = time.monotonic()
    with open(log, "w") as out:
        try:
            status = subprocess.run(command, cwd=folder, stdout=out, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
        except OSError as error:
            out.write(f"{error}\n")
            status = "not started"
    lines = log.read_text().splitlines()
    tail = next((TAIL.match(line) for line in lines if TAIL.match(line)), None)
    result = {
        "seconds": time.monotonic() - began,
        "status": str(status),
        "bench": "BENCH PASS" in lines,
        "tail": tail,
        "failures": [line for line in lines if "TAIL START FAIL" in line or "BENCH FAIL" in line],
        "lines": lines,
        "log": log,
    }
    result["check"] = check
    result["passed"] = judge(result, check)
    return result


def read_case(path):
    fields = {"target": "", "expect": "", "gaps": "zero", "check": "shared"}
    for line in path.read_text().splitlines():
        match = re.match(r"^# (target|expect|gaps|check): (.*)$", line)
        if match:
            fields[match.group(1)] = match.group(2).strip()
    if not fields["expect"] or fields["gaps"] not in ("zero", "keep") or fields["check"] not in ("shared", "timer"):
        fail(f"bad case {path} lacks an expect line, or its gaps or check are not known")
    return fields


def run_case(path, args):
    """A bad case passes when its run fails with the expected line."""
    case = read_case(path)
    folder = args.work / "cases" / path.stem
    shutil.rmtree(folder, ignore_errors=True)
    rtl = folder / "rtl"
    shutil.copytree(args.rtl, rtl)
    if case["target"]:
        target = rtl / case["target"]
        before = target.read_text()
        edited = subprocess.run(["sed", "-f", str(path), str(target)], capture_output=True, text=True)
        if edited.returncode != 0:
            return path.stem, False, f"sed failed: {edited.stderr.strip()}"
        if edited.stdout == before:
            return path.stem, False, "the case changed nothing"
        target.write_text(edited.stdout)
    write_case(args.case, folder, case["gaps"])
    files = file_list(rtl, args, folder)
    result = simulate(files, folder, args, case["check"])
    if result["passed"]:
        return path.stem, False, "the case was accepted"
    expect = re.compile(case["expect"])
    seen = next((line for line in result["lines"] if expect.search(line)), None)
    if seen is None:
        return path.stem, False, f"the run failed without '{case['expect']}' ({result['status']}, see {result['log']})"
    return path.stem, True, seen.strip()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", type=Path, required=True, help="folder of 2.3's RTL")
    parser.add_argument("--bench-files", type=Path, required=True, help="the bench's file list")
    parser.add_argument("--case", type=Path, required=True, help="folder of the paced run's case")
    parser.add_argument("--checker", type=Path, default=ROOT / "tests" / "unit" / "tail_start_check.sv")
    parser.add_argument("--cases", type=Path, default=ROOT / "tests" / "cases" / "tail_start")
    parser.add_argument("--work", type=Path, required=True)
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
    for name in ("rtl", "bench_files", "case", "checker", "cases", "work"):
        setattr(args, name, getattr(args, name).resolve())
    for path in (args.rtl, args.case, args.cases):
        if not path.is_dir():
            fail(f"{path} is missing")
    for path in (args.bench_files, args.checker, args.case / "params.hex"):
        if not path.is_file():
            fail(f"{path} is missing")
    cases = sorted(args.cases.glob("*.sed"))
    if not cases:
        fail(f"no bad cases in {args.cases}")
    shutil.rmtree(args.work, ignore_errors=True)
    args.work.mkdir(parents=True)

    # The case without gaps, and the case as the bench runs it
    goods = []
    for gaps, check in (("zero", "shared"), ("keep", "timer")):
        folder = args.work / f"good_{gaps}"
        changed = write_case(args.case, folder, gaps)
        if gaps == "zero" and changed == 0:
            fail(f"the case in {args.case} already starts every frame with no gap")
        goods.append((f"{TEST} with no gap before {changed} frames" if gaps == "zero" else f"{TEST} with its gaps",
                      folder, check))
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        runs = [pool.submit(simulate, file_list(args.rtl, args, folder), folder, args, check)
                for _, folder, check in goods]
        checks = [pool.submit(run_case, path, args) for path in cases]
        runs = [run.result() for run in runs]
        checks = [check.result() for check in checks]

    report = []
    for (name, _, _), run in zip(goods, runs):
        state = "PASS" if run["passed"] else "FAIL"
        report += [f"{state} {name} ({run['seconds']:.0f} s, exit {run['status']}, bench {'pass' if run['bench'] else 'fail'})",
                   f"  {run['tail'].group(0) if run['tail'] else 'no TAIL START line'}"]
        report += [f"  {line}" for line in run["lines"] if line.startswith("TAIL START FAIL") or line.startswith("BENCH FAIL")][:3]
    for name, rejected, line in checks:
        report.append(f"{'rejected' if rejected else 'FAIL'} bad case {name}: {line}")
    (args.work / "results.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))
    if not all(run["passed"] for run in runs) or not all(rejected for _, rejected, _ in checks):
        sys.exit(1)
    print(f"PASS {TEST} on {args.rtl} without and with its frame gaps, {len(checks)} bad cases rejected")


if __name__ == "__main__":
    main()
