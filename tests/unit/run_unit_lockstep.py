#!/usr/bin/env python3
"""Release 1.2's correlator, input unit and line control in lockstep with release 2.0's in the full bench, with the simulator command after --."""

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent

UNITS = ("correlator", "stream_in", "line_control")
RUNS = ("workload", "backpressure", "ring", "core_reset", "ring_reset", "reset_sweep",
        "frame_end", "settings", "edges", "numerics", "saturation", "end_order")

# The lane gate opened by the registered product valid instead of the lane
# valid: exactly one cycle late
LATE_SITE = ".enable(lane_valid)"
LATE_ENABLE = ".enable(product_valid)"

SOURCE_LINE = re.compile(r"^(?:\S*/)?(rtl|tb)/([^/\s]+)$")
SUMMARY = re.compile(r"^LOCKSTEP (\d+) cycles, (\d+) mismatches$")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def prepare(args):
    """Release 2.0's sources, the renamed release 1.2 units and the file list."""
    shutil.rmtree(args.work, ignore_errors=True)
    source = args.work / "src"
    shutil.copytree(args.base, source)

    patches = sorted(args.patches.glob("*.patch"))
    if not patches:
        fail(f"no patches in {args.patches}")
    for patch in patches:
        result = subprocess.run(["patch", "-p1", "-s", "-d", str(source), "-i", str(patch)],
                                capture_output=True, text=True)
        if result.returncode != 0:
            fail(f"{patch.name} does not apply: {result.stdout}{result.stderr}")

    if args.late:
        path = source / "rtl" / "correlator.v"
        text = path.read_text()
        if text.count(LATE_SITE) != 1:
            fail(f"'{LATE_SITE}' is not in {path} exactly once")
        path.write_text(text.replace(LATE_SITE, LATE_ENABLE))

    reference = args.work / "release12"
    reference.mkdir()
    for unit in UNITS:
        text = (args.base / "rtl" / f"{unit}.v").read_text()
        text, count = re.subn(rf"^module {unit}\b", f"module {unit}_release12", text, flags=re.M)
        if count != 1:
            fail(f"{unit}.v of release 1.2 has {count} module lines, expected 1")
        (reference / f"{unit}.v").write_text(text)

    lines = []
    for line in (args.base / "tb" / "nootka_gtc_tb.f").read_text().splitlines():
        match = SOURCE_LINE.match(line.strip())
        if match:
            line = str(source / match.group(1) / match.group(2))
            if not Path(line).is_file():
                fail(f"{line} of the file list is missing")
        lines.append(line)
    lines += [str(reference / f"{unit}.v") for unit in UNITS]
    lines.append(str(ROOT / "tests" / "unit" / "unit_lockstep_tb.sv"))
    files = args.work / "files.f"
    files.write_text("\n".join(lines) + "\n")
    return files


def simulate(args, files, run):
    command = [word.replace("{files}", str(files)).replace("{cache}", str(args.work / "cache"))
               for word in args.command]
    command += [f"+test={run}", f"+period_ns={args.period_ns}"]
    log = args.work / f"{run}.log"
    with open(log, "w") as out:
        try:
            status = subprocess.run(command, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            return None, [], log
    return status, log.read_text().splitlines(), log


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", type=Path, default=ROOT / "build" / "eco-1.2" / "src",
                        help="release 1.2's patched sources (default: build/eco-1.2/src)")
    parser.add_argument("--patches", type=Path, default=ROOT / "release" / "2.0",
                        help="release 2.0's patches (default: release/2.0)")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "release-2.0" / "unit_lockstep")
    parser.add_argument("--runs", nargs="+", default=list(RUNS))
    parser.add_argument("--late", action="store_true",
                        help="open the correlator's lane gate a cycle late; every run must then fail")
    parser.add_argument("--period-ns", type=float,
                        default=json.loads((ROOT / "design.json").read_text())["clocks"][0]["period_ns"])
    parser.add_argument("--timeout", type=int, default=1500, help="seconds a run may take")
    parser.add_argument("command", nargs=argparse.REMAINDER,
                        help="-- and the simulator command, with {files} for the file list and {cache} for its work folder")
    args = parser.parse_args()
    if args.command[:1] == ["--"]:
        args.command = args.command[1:]
    if not args.command or not any("{files}" in word for word in args.command):
        parser.error("the simulator command after -- must hold {files}")
    args.base, args.patches, args.work = args.base.resolve(), args.patches.resolve(), args.work.resolve()
    for unit in UNITS:
        if not (args.base / "rtl" / f"{unit}.v").is_file():
            fail(f"no {unit}.v in {args.base}")

    files = prepare(args)
    failed = []
    for run in args.runs:
        status, lines, log = simulate(args, files, run)
        summary = [SUMMARY.match(line) for line in lines]
        summary = [match for match in summary if match]
        bench = "BENCH PASS" if "BENCH PASS" in lines else "BENCH FAIL"
        if status is None:
            print(f"{run}: ran past {args.timeout} s ({log})")
            failed.append(run)
            continue
        if not summary:
            print("\n".join(lines[-10:]))
            print(f"{run}: no lockstep summary, exit {status} ({log})")
            failed.append(run)
            continue
        cycles, mismatches = int(summary[-1].group(1)), int(summary[-1].group(2))
        for line in [line for line in lines if line.startswith("LOCKSTEP FAIL")][:5]:
            print(f"  {line}")
        print(f"{run}: {bench}, {cycles} cycles, {mismatches} mismatches")
        same = status == 0 and bench == "BENCH PASS" and cycles > 0 and mismatches == 0
        if args.late:
            if mismatches == 0:
                failed.append(run)
        elif not same:
            failed.append(run)

    if args.late:
        if failed:
            fail(f"the late lane gate went unseen in {' '.join(failed)}")
        print(f"late lane gate: every run of {len(args.runs)} shows mismatches")
    else:
        if failed:
            fail(f"lockstep differs or did not finish in {' '.join(failed)}")
        print(f"lockstep: {len(args.runs)} runs, every port identical in every cycle")


if __name__ == "__main__":
    main()
