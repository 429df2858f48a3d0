#!/usr/bin/env python3
"""Line control's statistics count mutant against a copy of 1.2's bench that holds a statistics row back, with the simulator command after --."""

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# The mutation tool inverts bit 1 at the Q pin of stats_ahead's register, so
# every reader sees it inverted, the register's own update included
MUTANT_EDITS = (
    ("    reg signed [3:0] stats_ahead;\n",
     "    reg signed [3:0] stats_ahead_q;\n    wire signed [3:0] stats_ahead = stats_ahead_q ^ 4'sb0010;\n"),
    ("            stats_ahead <= 4'sd0;\n",
     "            stats_ahead_q <= 4'sd0;\n"),
    ("            stats_ahead <= stats_ahead + {3'd0, stats_row_done} - {3'd0, row_taken};\n",
     "            stats_ahead_q <= stats_ahead + {3'd0, stats_row_done} - {3'd0, row_taken};\n"),
)

CASES_LINE = re.compile(r'dir = \{"[^"]*", test, "/"\};')
SOURCE_LINE = re.compile(r"^(?:\S*/)?(rtl|tb)/([^/\s]+)$")
HOLD_LINE = re.compile(r"^STATS HOLD frame (\d+): statistics row (\d+) released at cycle (\d+), "
                       r"image line (\d+) started at cycle (\d+)$")
STALL_LINE = re.compile(r"^\w+: stall cycles (\d+)")
RECORD_MISMATCH = re.compile(
    r"^BENCH FAIL (?:frame \d+: (?:(?:defect|tile|frame-end) record [0-9a-f]{8}, expected [0-9a-f]{8}"
    r"|unexpected (?:defect|tile) record [0-9a-f]{8})"
    r"|(?:tile )?record \d+ is [0-9a-f]{8}, expected [0-9a-f]{8})")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def held_bench(args):
    """1.2's bench with the hold patch, reading the given cases."""
    folder = args.work / "bench"
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(args.bench / "tb", folder / "tb")
    with open(args.patch) as patch:
        result = subprocess.run(["patch", "-p1", "--batch", "--fuzz=0", "--no-backup-if-mismatch", "-d", str(folder)],
                                stdin=patch, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        fail(f"{args.patch} does not apply to {args.bench / 'tb'}")

    # The testbench reads its cases from a fixed folder, so the copy is
    # pointed at the cases given
    bench = folder / "tb" / "nootka_gtc_tb.sv"
    text, count = CASES_LINE.subn(f'dir = {{"{args.cases}/", test, "/"}};', bench.read_text())
    if count != 1:
        fail(f"{bench} has {count} case folder lines, expected 1")
    bench.write_text(text)
    return folder / "tb"


def prepare(name, args, rtl, tb, mutant):
    """A run folder with its own copy of the RTL and a file list."""
    folder = args.work / name
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(rtl, folder / "rtl")

    if mutant:
        path = folder / "rtl" / "line_control.v"
        text = path.read_text()
        for site, replacement in MUTANT_EDITS:
            text = text.replace(site, replacement)
        path.write_text(text)

    lines = []
    for line in (args.bench / "tb" / "nootka_gtc_tb.f").read_text().splitlines():
        match = SOURCE_LINE.match(line.strip())
        if match:
            line = str((folder / "rtl" if match.group(1) == "rtl" else tb) / match.group(2))
            if not Path(line).is_file():
                fail(f"{line} of the file list is missing")
        lines.append(line)
    files = folder / "files.f"
    files.write_text("\n".join(lines) + "\n")
    return folder, files


def simulate(name, args, rtl, tb, mutant=False):
    folder, files = prepare(name, args, rtl, tb, mutant)
    command = [word.replace("{files}", str(files)).replace("{cache}", str(folder / "cache"))
               for word in args.command]
    command += [f"+test={args.run}", f"+period_ns={args.period_ns}"] + args.plusarg
    log = folder / f"{args.run}.log"
    with open(log, "w") as out:
        try:
            status = subprocess.run(command, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            fail(f"{name}: {args.run} ran past {args.timeout} s ({log})")
        except OSError as error:
            fail(f"{name}: the simulator did not start ({error})")
    return status, log.read_text().splitlines(), log


def check_sources(name, args, rtl, tb):
    """The held run must pass, and the image line that needs the row must start after its release."""
    status, lines, log = simulate(name, args, rtl, tb)
    if status != 0 or "BENCH PASS" not in lines:
        print("\n".join(lines[-20:]))
        return f"{name}: {args.run} does not pass with the hold ({log})"
    holds = [HOLD_LINE.match(line) for line in lines if line.startswith("STATS HOLD")]
    if len(holds) != 1 or holds[0] is None:
        return f"{name}: {args.run} printed {len(holds)} hold lines, expected 1 ({log})"
    hold = holds[0]
    released, started = int(hold.group(3)), int(hold.group(5))
    stalls = [STALL_LINE.match(line).group(1) for line in lines if STALL_LINE.match(line)]
    print(f"{name}: {hold.group(0)}")
    if started <= released:
        return (f"{name}: image line {hold.group(4)} started at cycle {started}, before the row's release "
                f"at {released}, so the hold did not hold it ({log})")
    print(f"{name}: {args.run} passed, image line {hold.group(4)} waited {started - released} cycles "
          f"past the release, stall cycles {stalls[0] if stalls else 'not printed'}")
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bench", type=Path, default=ROOT / "build" / "eco-1.2" / "src",
                        help="1.2's patched sources, whose tb/ the hold patch applies to (default: build/eco-1.2/src)")
    parser.add_argument("--cases", type=Path, default=ROOT / "build" / "eco-1.2" / "cases",
                        help="cases of 1.2's bench (default: build/eco-1.2/cases)")
    parser.add_argument("--older", type=Path, default=ROOT / "build" / "eco-1.2" / "src" / "rtl",
                        help="1.2's RTL (default: build/eco-1.2/src/rtl)")
    parser.add_argument("--newer", type=Path, default=ROOT / "build" / "release-2.0" / "src" / "rtl",
                        help="2.0's RTL, which takes the mutant (default: build/release-2.0/src/rtl)")
    parser.add_argument("--patch", type=Path, default=ROOT / "tests" / "stats_hold" / "bench.patch")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "stats_mutant")
    parser.add_argument("--run", default="numerics")
    parser.add_argument("--plusarg", action="append", default=[],
                        help="further plusarg of every run, such as +stats_hold_cycles=700")
    parser.add_argument("--period-ns", type=float,
                        default=json.loads((ROOT / "eco" / "1.2" / "design.json").read_text())["clocks"][0]["period_ns"])
    parser.add_argument("--timeout", type=int, default=600, help="seconds a simulation may take")
    parser.add_argument("command", nargs=argparse.REMAINDER,
                        help="-- and the simulator command, with {files} for the file list and {cache} for its work folder")
    args = parser.parse_args()
    if args.command[:1] == ["--"]:
        args.command = args.command[1:]
    if not args.command or not any("{files}" in word for word in args.command):
        parser.error("the simulator command after -- must hold {files}")
    for name in ("bench", "cases", "older", "newer", "patch", "work"):
        setattr(args, name, getattr(args, name).resolve())

    for folder in (args.older, args.newer):
        if not (folder / "line_control.v").is_file():
            fail(f"no RTL in {folder}")
    site_text = (args.newer / "line_control.v").read_text()
    for site, _ in MUTANT_EDITS:
        if site_text.count(site) != 1:
            fail(f"'{site.strip()}' is not in {args.newer / 'line_control.v'} exactly once")
    if not (args.bench / "tb" / "nootka_gtc_tb.f").is_file():
        fail(f"no bench in {args.bench / 'tb'}")
    if not args.patch.is_file():
        fail(f"no hold patch {args.patch}")
    if not (args.cases / args.run / "params.hex").is_file():
        fail(f"no case {args.run} in {args.cases}")
    args.work.mkdir(parents=True, exist_ok=True)
    tb = held_bench(args)

    # Every run goes, so that a bad hold shows on the sources and the mutant alike
    problems = []
    for name, rtl in (("2.0", args.newer), ("1.2", args.older)):
        problem = check_sources(name, args, rtl, tb)
        if problem:
            print(f"FAIL {problem}")
            problems.append(problem)

    status, lines, log = simulate("2.0-mutant", args, args.newer, tb, mutant=True)
    for line in lines:
        if line.startswith("STATS HOLD"):
            print(f"2.0-mutant: {line}")
    mismatches = [line for line in lines if RECORD_MISMATCH.match(line)]
    problem = None
    if status == 0:
        problem = f"2.0-mutant: {args.run} passed ({log})"
    elif not mismatches:
        print("\n".join(lines[-20:]))
        problem = f"2.0-mutant: {args.run} failed without a record mismatch ({log})"
    else:
        print("\n".join(mismatches[:3]))
        print(f"2.0-mutant: {args.run} failed with {len(mismatches)} record mismatches")
    if problem:
        print(f"FAIL {problem}")
        problems.append(problem)
    if problems:
        fail(f"{len(problems)} of the three runs")
    print("the held bench passes on 2.0 and 1.2 and kills the statistics count mutant")


if __name__ == "__main__":
    main()
