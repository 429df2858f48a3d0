#!/usr/bin/env python3
"""Two releases of the RTL in lockstep under the bench, with the simulator command after --."""

import argparse
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TOP = "nootka_gtc"
# Module prefixes of the two sides, which the wrapper's instances name
PREFIXES = ("r12_", "r20_")

# Outputs that the lockstep leaves out. The RTL ties scan_out off, since the
# chains are stitched in the layout.
UNCOMPARED = {"scan_out"}

COMMENT_OR_STRING = re.compile(r'//[^\n]*|/\*.*?\*/|"(?:\\.|[^"\\])*"', re.S)
MODULE = re.compile(r"\bmodule\s+([A-Za-z_]\w*)")
PORT = re.compile(r"^(input|output|inout)\s+(?:wire|reg|logic)?\s*(\[[^\]]*\])?\s*([A-Za-z_]\w*)$")
COMPARED = re.compile(r'compare\("([^"]+)"')
SUMMARY = re.compile(r"^LOCKSTEP (\d+) clk cycles, (\d+) ring_clk cycles, (\d+) mismatches")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def masked(text):
    """The text with comments and strings blanked, offsets kept."""
    return COMMENT_OR_STRING.sub(lambda match: re.sub(r"[^\n]", " ", match.group(0)), text)


def rename(text, modules, prefix):
    """Module declarations and instances of the given modules take the prefix."""
    code = masked(text)
    names = "|".join(sorted(modules, key=len, reverse=True))
    declaration = re.compile(rf"\bmodule\s+({names})\b")
    # A name followed by a parameter list or an instance name and its ports
    instance = re.compile(rf"(?<![\w$.`])({names})\b(?=\s*(?:#|[A-Za-z_]\w*\s*[(\[]))")
    spots = {match.start(1) for match in declaration.finditer(code)}
    spots |= {match.start(1) for match in instance.finditer(code)}
    pieces, last = [], 0
    for spot in sorted(spots):
        pieces += [text[last:spot], prefix]
        last = spot
    pieces.append(text[last:])
    return "".join(pieces), len(spots)


def ports(text, path):
    """Direction and range of each port of the top, from its ANSI header."""
    code = masked(text)
    start = re.search(rf"\bmodule\s+{TOP}\b", code)
    if not start:
        fail(f"{path} has no module {TOP}")
    header = code[start.end():]
    if header.lstrip().startswith("#"):
        depth, index = 0, header.index("(")
        for index in range(index, len(header)):
            depth += {"(": 1, ")": -1}.get(header[index], 0)
            if depth == 0:
                break
        header = header[index + 1:]
    header = header[header.index("(") + 1:header.index(");")]
    found, direction, width = {}, None, ""
    for item in header.split(","):
        item = " ".join(item.split())
        match = PORT.match(item)
        if match:
            direction, width = match.group(1), (match.group(2) or "").replace(" ", "")
            name = match.group(3)
        elif re.fullmatch(r"[A-Za-z_]\w*", item) and direction:
            name = item
        else:
            fail(f"{path}: cannot read port '{item}' of {TOP}")
        found[name] = (direction, width)
    return found


def prepare(args):
    """Renamed copies of both sides, the port checks and the file list."""
    source = args.work / "src"
    shutil.rmtree(source, ignore_errors=True)
    tops = {}
    copies = []
    for side, prefix in zip(("older", "newer"), args.prefixes):
        folder = getattr(args, side)
        files = sorted(folder.glob("*.v")) + sorted(folder.glob("*.sv"))
        if not files:
            fail(f"no RTL in {folder}")
        texts = {path: path.read_text() for path in files}
        modules = {name for text in texts.values() for name in MODULE.findall(masked(text))}
        if TOP not in modules:
            fail(f"no module {TOP} in {folder}")
        out = source / side
        out.mkdir(parents=True)
        renamed = 0
        for path, text in texts.items():
            text, count = rename(text, modules, prefix)
            renamed += count
            (out / path.name).write_text(text)
            copies.append(out / path.name)
        tops[side] = ports(texts[folder / f"{TOP}.v"], folder / f"{TOP}.v")
        print(f"{side}: {folder}, {len(files)} files, {len(modules)} modules, {renamed} names given {prefix}")

    # The wrapper must stand in for the top exactly and compare every output
    wrapper_text = args.wrapper.read_text()
    tops["wrapper"] = ports(wrapper_text, args.wrapper)
    for side in ("newer", "wrapper"):
        if tops[side] != tops["older"]:
            names = sorted(set(tops[side].items()) ^ set(tops["older"].items()))
            fail(f"the ports of {TOP} in {side} differ from the older RTL's: {names}")
    outputs = {name for name, (direction, _) in tops["older"].items() if direction == "output"}
    compared = set(COMPARED.findall(re.sub(r"//[^\n]*", "", wrapper_text)))
    missing = sorted(outputs - UNCOMPARED - compared)
    if missing:
        fail(f"{args.wrapper} compares no {', '.join(missing)}")

    # Kit models and the bench from the bench's own list, the RTL from the copies
    lines = []
    bench = []
    for line in args.bench_files.read_text().splitlines():
        word = line.strip()
        if not word:
            continue
        if word.startswith("-") or word.startswith("+"):
            lines.append(word)
        elif Path(word).suffix == ".sv":
            bench.append(word)
    if not bench:
        fail(f"{args.bench_files} names no bench")
    lines += [str(path) for path in copies] + [str(args.wrapper)] + bench
    files = args.work / "files.f"
    files.write_text("\n".join(lines) + "\n")
    return files


def simulate(test, files, args):
    log = args.work / "logs" / f"{test}.log"
    command = [word.replace("{files}", str(files)).replace("{cache}", str(args.work / "cache"))
               for word in args.command]
    command += [f"+test={test}", f"+period_ns={args.period_ns}"]
    began = time.monotonic()
    with open(log, "w") as out:
        try:
            status = subprocess.run(command, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            status = None
    seconds = time.monotonic() - began
    lines = log.read_text().splitlines()
    summary = next((SUMMARY.match(line) for line in lines if SUMMARY.match(line)), None)
    result = {
        "test": test,
        "seconds": seconds,
        "status": "timeout" if status is None else str(status),
        "bench": "pass" if "BENCH PASS" in lines else "fail",
        "clk": summary.group(1) if summary else "-",
        "ring": summary.group(2) if summary else "-",
        "mismatches": summary.group(3) if summary else "-",
        "first": [line for line in lines if "LOCKSTEP MISMATCH" in line][:3],
        "log": log,
    }
    # A run passes only when it ends cleanly, the bench passes and the
    # comparison ran in both clocks and found nothing
    result["passed"] = (status == 0 and result["bench"] == "pass" and "LOCKSTEP PASS" in lines
                        and summary is not None and summary.group(3) == "0")
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--older", type=Path, required=True, help="folder of the older release's RTL")
    parser.add_argument("--newer", type=Path, required=True, help="folder of the newer release's RTL")
    parser.add_argument("--prefixes", default=",".join(PREFIXES),
                        help="module prefixes of the older and the newer side, as the wrapper names them")
    parser.add_argument("--bench-files", type=Path, required=True, help="the bench's file list")
    parser.add_argument("--wrapper", type=Path, default=ROOT / "tests" / "lockstep" / "nootka_gtc_lockstep.sv")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--tests", required=True, help="bench runs, separated by spaces or commas")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--jobs", type=int, default=1, help="simulations side by side")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds a simulation may take")
    parser.add_argument("command", nargs=argparse.REMAINDER,
                        help="-- and the simulator command, with {files} for the file list and {cache} for its work folder")
    args = parser.parse_args()
    if args.command[:1] == ["--"]:
        args.command = args.command[1:]
    if not args.command or not any("{files}" in word for word in args.command):
        parser.error("the simulator command after -- must hold {files}")
    args.prefixes = tuple(args.prefixes.split(","))
    if len(args.prefixes) != 2 or not all(re.fullmatch(r"[A-Za-z_]\w*", prefix) for prefix in args.prefixes):
        parser.error("--prefixes takes two module prefixes separated by a comma")
    tests = [test for test in re.split(r"[\s,]+", args.tests) if test]
    if not tests:
        parser.error("no tests given")
    shown = f"{args.older} against {args.newer}"
    for name in ("older", "newer", "bench_files", "wrapper", "work"):
        setattr(args, name, getattr(args, name).resolve())

    args.work.mkdir(parents=True, exist_ok=True)
    (args.work / "logs").mkdir(exist_ok=True)
    files = prepare(args)

    # The first run builds the shared cache alone and the rest reuse it, the
    # longest of the last results first
    before = {}
    if (args.work / "results.txt").is_file():
        for row in (args.work / "results.txt").read_text().splitlines()[1:]:
            words = row.split()
            if len(words) > 1 and re.fullmatch(r"[\d.]+", words[1]):
                before[words[0]] = float(words[1])
    rest = sorted(tests[1:], key=lambda test: -before.get(test, float("inf")))
    results = [simulate(tests[0], files, args)]
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        results += list(pool.map(lambda test: simulate(test, files, args), rest))
    results.sort(key=lambda result: tests.index(result["test"]))

    rows = [f"{'test':<13} {'seconds':>8} {'exit':>7} {'bench':>6} {'clk cycles':>11} {'ring cycles':>11} "
            f"{'mismatches':>10}  verdict"]
    for result in results:
        rows.append(f"{result['test']:<13} {result['seconds']:8.1f} {result['status']:>7} {result['bench']:>6} "
                    f"{result['clk']:>11} {result['ring']:>11} {result['mismatches']:>10}  "
                    f"{'PASS' if result['passed'] else 'FAIL'}")
    failed = [result for result in results if not result["passed"]]
    rows.append(f"lockstep: {len(results) - len(failed)} of {len(results)} runs passed, {shown}")
    (args.work / "results.txt").write_text("\n".join(rows) + "\n")
    print("\n".join(rows))
    for result in failed:
        for line in result["first"]:
            print(f"{result['test']}: {line}")
        print(f"{result['test']}: see {result['log']}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
