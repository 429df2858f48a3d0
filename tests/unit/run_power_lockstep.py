#!/usr/bin/env python3
"""Release 2.0's judged side and ring in lockstep with 1.2's on the bench runs, with the simulator command after --."""

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent

UNITS = ("judge", "smoother", "warp", "ring", "sram_tp_512x32")
RUNS = ("workload", "backpressure", "ring", "core_reset", "ring_reset", "reset_sweep", "frame_end",
        "settings", "edges", "numerics", "saturation", "end_order")

# The bad input: the defect record's gate opened a cycle late, by the report
# registered a cycle after run_report
LATE_FILE = "judge.v"
LATE_SITE = "        .enable     (run_report),\n"
LATE_TEXT = "        .enable     (report_q),\n"

SOURCE_LINE = re.compile(r"^(?:\S*/)?rtl/([^/\s]+)$")
PASS_LINE = re.compile(r"^LOCKSTEP PASS (\d+) clk cycles, (\d+) ring_clk cycles, (\d+) judged pixels compared$")
MISMATCH_LINE = re.compile(r"LOCKSTEP MISMATCH ")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def prepare(name, args, late):
    """Sources, 1.2's renamed units and the file list of one simulation."""
    folder = args.work / name
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(args.src / "rtl", folder / "rtl")

    if late:
        path = folder / "rtl" / LATE_FILE
        text = path.read_text()
        if text.count(LATE_SITE) != 1:
            fail(f"the late enable's site is not in {path} exactly once")
        path.write_text(text.replace(LATE_SITE, LATE_TEXT))

    reference = folder / "release_1_2"
    reference.mkdir()
    for unit in UNITS:
        text, count = re.subn(rf"^module {unit} \(", f"module {unit}_r12 (",
                              (args.reference / "rtl" / f"{unit}.v").read_text(), flags=re.M)
        if count != 1:
            fail(f"module {unit} is not declared once in {args.reference / 'rtl'}")
        (reference / f"{unit}_r12.v").write_text(text)

    lines = []
    for line in (args.reference / "tb" / "nootka_gtc_tb.f").read_text().splitlines():
        match = SOURCE_LINE.match(line.strip())
        if match:
            line = str(folder / "rtl" / match.group(1))
            if not Path(line).is_file():
                fail(f"{line} of the file list is missing")
        elif line.strip().endswith("nootka_gtc_tb.sv"):
            lines += [str(reference / f"{unit}_r12.v") for unit in UNITS]
            lines.append(str(Path(__file__).resolve().parent / "power_lockstep.sv"))
        lines.append(line)
    files = folder / "files.f"
    files.write_text("\n".join(lines) + "\n")
    return folder, files


def simulate(folder, files, run, args):
    command = [word.replace("{files}", str(files)).replace("{cache}", str(folder / "cache"))
               for word in args.command]
    command += [f"+test={run}", f"+period_ns={args.period_ns}"]
    log = folder / f"{run}.log"
    with open(log, "w") as out:
        try:
            status = subprocess.run(command, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            fail(f"{run} ran past {args.timeout} s ({log})")
    return status, log.read_text().splitlines(), log


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--src", type=Path, default=ROOT / "build" / "src20",
                        help="2.0's sources with rtl/ (default: build/src20)")
    parser.add_argument("--reference", type=Path, default=ROOT / "build" / "eco-1.2" / "src",
                        help="1.2's patched sources with rtl/ and tb/ (default: build/eco-1.2/src)")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "power_lockstep")
    parser.add_argument("--runs", nargs="+", default=list(RUNS))
    parser.add_argument("--late", action="store_true",
                        help="open the defect record's gate a cycle late, which must fail")
    parser.add_argument("--period-ns", type=float,
                        default=json.loads((ROOT / "eco" / "1.2" / "design.json").read_text())["clocks"][0]["period_ns"])
    parser.add_argument("--timeout", type=int, default=900, help="seconds a simulation may take")
    parser.add_argument("command", nargs=argparse.REMAINDER,
                        help="-- and the simulator command, with {files} for the file list and {cache} for its work folder")
    args = parser.parse_args()
    if args.command[:1] == ["--"]:
        args.command = args.command[1:]
    if not args.command or not any("{files}" in word for word in args.command):
        parser.error("the simulator command after -- must hold {files}")
    args.src, args.reference, args.work = args.src.resolve(), args.reference.resolve(), args.work.resolve()

    for folder in (args.src / "rtl", args.reference / "rtl", args.reference / "tb"):
        if not folder.is_dir():
            fail(f"{folder} is missing")
    for run in args.runs:
        if not (ROOT / "build" / "eco-1.2" / "cases" / run / "params.hex").is_file():
            fail(f"no case {run} in build/eco-1.2/cases")
    args.work.mkdir(parents=True, exist_ok=True)

    folder, files = prepare("late" if args.late else "design", args, args.late)
    failed = 0
    for run in args.runs:
        status, lines, log = simulate(folder, files, run, args)
        bench = next((line for line in lines if line.startswith("BENCH PASS") or line.startswith("BENCH FAIL")), None)
        passes = [PASS_LINE.match(line) for line in lines if PASS_LINE.match(line)]
        mismatches = [line for line in lines if MISMATCH_LINE.search(line)]

        if args.late:
            if status == 0 or not mismatches:
                print("\n".join(lines[-20:]))
                fail(f"{run}: the late enable was not rejected ({log})")
            print("\n".join(mismatches[:5]))
            print(f"{run}: the late enable was rejected, {len(mismatches)} mismatches reported")
            continue

        compared = passes and int(passes[0].group(1)) > 0 and int(passes[0].group(2)) > 0
        if status == 0 and "BENCH PASS" in lines and compared and not mismatches:
            print(f"{run}: BENCH PASS, {passes[0].group(0)}")
        else:
            failed += 1
            print("\n".join((mismatches or lines)[-20:]))
            print(f"{run}: FAIL (exit {status}, {bench or 'no bench verdict'}; {log})")

    if failed:
        fail(f"{failed} of {len(args.runs)} runs")
    if args.late:
        print(f"PASS the late enable was rejected in {len(args.runs)} runs")
    else:
        print(f"PASS {len(args.runs)} runs in lockstep with release 1.2")


if __name__ == "__main__":
    main()
