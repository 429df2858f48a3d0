#!/usr/bin/env python3
"""Line control's tolerance mutant against one run of the ECO bench, with the simulator command after --."""

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# The mutation tool takes the constant two bits wide (2'sb01) and inverts bit
# 1, which gives -1
SITE = "tol_ahead >= 4'sd1"
MUTANT = "tol_ahead >= 2'sb11"

CASES_LINE = re.compile(r'dir = \{"[^"]*", test, "/"\};')
SOURCE_LINE = re.compile(r"^(?:\S*/)?(rtl|tb)/([^/\s]+)$")
RECORD_MISMATCH = re.compile(
    r"^BENCH FAIL (?:frame \d+: (?:(?:defect|tile|frame-end) record [0-9a-f]{8}, expected [0-9a-f]{8}"
    r"|unexpected (?:defect|tile) record [0-9a-f]{8})"
    r"|(?:tile )?record \d+ is [0-9a-f]{8}, expected [0-9a-f]{8})")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def prepare(name, args, replacement):
    """A copy of rtl/ and tb/ that reads the given cases, and its file list."""
    folder = args.work / name
    shutil.rmtree(folder, ignore_errors=True)
    for part in ("rtl", "tb"):
        shutil.copytree(args.src / part, folder / part)

    if replacement is not None:
        path = folder / "rtl" / "line_control.v"
        text = path.read_text()
        path.write_text(text.replace(SITE, replacement))
        if replacement != SITE and (SITE in path.read_text() or replacement not in path.read_text()):
            fail(f"the mutant did not replace '{SITE}' in {path}")

    # The testbench reads its cases from a fixed folder, so the copy is
    # pointed at the cases given
    bench = folder / "tb" / "nootka_gtc_tb.sv"
    text, count = CASES_LINE.subn(f'dir = {{"{args.cases}/", test, "/"}};', bench.read_text())
    if count != 1:
        fail(f"{bench} has {count} case folder lines, expected 1")
    bench.write_text(text)

    lines = []
    for line in (args.src / "tb" / "nootka_gtc_tb.f").read_text().splitlines():
        match = SOURCE_LINE.match(line.strip())
        if match:
            line = str(folder / match.group(1) / match.group(2))
            if not Path(line).is_file():
                fail(f"{line} of the file list is missing")
        lines.append(line)
    files = folder / "files.f"
    files.write_text("\n".join(lines) + "\n")
    return folder, files


def simulate(name, args, replacement):
    folder, files = prepare(name, args, replacement)
    command = [word.replace("{files}", str(files)).replace("{cache}", str(folder / "cache"))
               for word in args.command]
    command += [f"+test={args.run}", f"+period_ns={args.period_ns}"]
    log = folder / f"{args.run}.log"
    with open(log, "w") as out:
        try:
            status = subprocess.run(command, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            fail(f"{name}: {args.run} ran past {args.timeout} s ({log})")
    return status, log.read_text().splitlines(), log


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--src", type=Path, default=ROOT / "build" / "eco-1.2" / "src",
                        help="patched sources with rtl/ and tb/ (default: build/eco-1.2/src)")
    parser.add_argument("--cases", type=Path, default=ROOT / "build" / "eco-1.2" / "cases",
                        help="cases of the patched bench (default: build/eco-1.2/cases)")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "eco-1.2" / "tolerance_mutant")
    parser.add_argument("--run", default="numerics")
    parser.add_argument("--mutant", default=MUTANT, help=f"text that replaces '{SITE}' (default: '{MUTANT}')")
    parser.add_argument("--period-ns", type=float,
                        default=json.loads((ROOT / "eco" / "design.json").read_text())["clocks"][0]["period_ns"])
    parser.add_argument("--timeout", type=int, default=600, help="seconds a simulation may take")
    parser.add_argument("command", nargs=argparse.REMAINDER,
                        help="-- and the simulator command, with {files} for the file list and {cache} for its work folder")
    args = parser.parse_args()
    if args.command[:1] == ["--"]:
        args.command = args.command[1:]
    if not args.command or not any("{files}" in word for word in args.command):
        parser.error("the simulator command after -- must hold {files}")
    args.src, args.cases, args.work = args.src.resolve(), args.cases.resolve(), args.work.resolve()

    site = args.src / "rtl" / "line_control.v"
    if not site.is_file():
        fail(f"no sources in {args.src}")
    if site.read_text().count(SITE) != 1:
        fail(f"'{SITE}' is not in {site} exactly once")
    if not (args.cases / args.run / "params.hex").is_file():
        fail(f"no case {args.run} in {args.cases}")
    args.work.mkdir(parents=True, exist_ok=True)

    # The run must pass on the sources, or its failure on the mutant shows nothing
    status, lines, log = simulate("sources", args, None)
    if status != 0 or "BENCH PASS" not in lines:
        print("\n".join(lines[-20:]))
        fail(f"{args.run} does not pass on the sources ({log})")
    print(f"sources: {args.run} passed")

    status, lines, log = simulate("mutant", args, args.mutant)
    mismatches = [line for line in lines if RECORD_MISMATCH.match(line)]
    if status == 0:
        fail(f"mutant '{args.mutant}': {args.run} passed ({log})")
    if not mismatches:
        print("\n".join(lines[-20:]))
        fail(f"mutant '{args.mutant}': {args.run} failed without a record mismatch ({log})")
    print("\n".join(mismatches))
    print(f"mutant '{args.mutant}': {args.run} failed with a record mismatch")


if __name__ == "__main__":
    main()
