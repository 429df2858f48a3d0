#!/usr/bin/env python3
"""Output equivalence from reset of two releases' RTL, the whole block and unit by unit."""
import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

CLOCKS = ("clk", "ring_clk")
RESETS = ("rst_n", "ring_rst_n", "rst_n_in")
HELD_LOW = ("test_mode", "scan_en", "test_enable")


def read_header(path, module):
    text = re.sub(r"/\*.*?\*/", "", re.sub(r"//[^\n]*", "", Path(path).read_text()), flags=re.S)
    match = re.search(rf"\bmodule\s+{module}\b\s*(#\s*\((.*?)\))?\s*\((.*?)\);", text, re.S)
    if not match:
        sys.exit(f"equiv_releases: no module {module} in {path}")
    defaults = dict(re.findall(r"parameter\s+(?:integer\s+)?(\w+)\s*=\s*(\d+)", match.group(2) or ""))
    parameters = list(defaults)
    ports = []
    for item in match.group(3).split(","):
        words = re.match(r"\s*(input|output|inout)\s+(?:wire|reg)?\s*(\[\s*([^:\]]+):([^\]]+)\])?\s*(\w+)\s*$", item)
        if not words:
            sys.exit(f"equiv_releases: cannot read port '{item.strip()}' of {module}")
        bound = lambda text: int(eval(re.sub(r"\b[A-Za-z_]\w*\b", lambda name: defaults[name.group(0)], text)))
        width = bound(words.group(3)) - bound(words.group(4)) + 1 if words.group(2) else 1
        ports.append((words.group(1), width, words.group(5)))
    return parameters, ports


def top_parameters(path):
    text = Path(path).read_text()
    match = re.search(r"\bmodule\s+nootka_gtc\s*#\s*\((.*?)\)\s*\(", text, re.S)
    return dict(re.findall(r"parameter\s+(\w+)\s*=\s*(\d+)", match.group(1))) if match else {}


def write_wrapper(path, unit, source, ports, values, dropped=(), driven=None):
    """A top of the newer unit's ports around either side's unit, with the
    block's parameter values. A one-bit output that the newer side widened is
    copied to every bit, as the block connects it."""
    parameters, own_ports = read_header(source, unit)
    own = {name: (direction, width) for direction, width, name in own_ports}
    lines = [f"module equiv_{unit} ("]
    lines.append(",\n".join(
        f"    {direction} wire {f'[{width - 1}:0] ' if width > 1 else ''}{name}"
        for direction, width, name in ports if name not in dropped))
    lines.append(");")
    for direction, width, name in ports:
        if name in dropped:
            lines.append(f"    wire {f'[{width - 1}:0] ' if width > 1 else ''}{name};")
    connections = []
    for direction, width, name in own_ports:
        newer = next((port for port in ports if port[2] == name), None)
        if newer is None:
            sys.exit(f"equiv_releases: {unit} port {name} is missing on the newer side")
        if direction == "input" and name in (driven or {}):
            connections.append(f"        .{name} ({driven[name]})")
        elif newer[1] == width:
            connections.append(f"        .{name} ({name})")
        elif direction == "output" and width == 1:
            lines.append(f"    wire {name}_bit;")
            lines.append(f"    assign {name} = {{{newer[1]}{{{name}_bit}}}};")
            connections.append(f"        .{name} ({name}_bit)")
        else:
            sys.exit(f"equiv_releases: {unit} port {name} changed width in a way the wrapper cannot map")
    settings = [f".{name} ({values[name]})" for name in parameters if name in values]
    lines.append(f"    {unit} {'#(' + ', '.join(settings) + ') ' if settings else ''}u_unit (")
    lines.append(",\n".join(connections))
    lines.append("    );")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def run(command, log, cwd=None, timeout=None):
    with open(log, "w") as stream:
        try:
            return subprocess.run(["bash", "-c", command], stdout=stream, stderr=subprocess.STDOUT,
                                  cwd=cwd, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return 124


def job_text(template, top, ports, libraries, threads, budget):
    names = {name for _, _, name in ports}
    listed = lambda values, suffix="": ", ".join(f"'{name}'{suffix}" for name in values if name in names)
    text = template
    for key, value in {
        "@TOP@": top,
        "@LIBS@": ", ".join(f"'{library}'" for library in libraries),
        "@CLOCKS@": listed(CLOCKS),
        "@CONSTANTS@": ", ".join(f"{name}: 0" for name in HELD_LOW if name in names),
        "@RESETS@": ", ".join(f"{name}: 0" for name in RESETS if name in names),
        "@THREADS@": str(threads),
        "@BUDGET@": str(budget),
    }.items():
        text = text.replace(key, value)
    return text


def compare(args, name, unit, older_files, newer_files, newer_source, budget, dropped=()):
    work = (args.work / name).resolve()
    shutil.rmtree(work, ignore_errors=True)
    (work / "in").mkdir(parents=True)
    whole = unit == args.block
    if whole:
        top = args.block
        _, ports = read_header(newer_source, args.block)
        ports = [port for port in ports if port[2] not in args.removed_ports]
        older_extra, newer_extra = [], []
    else:
        top = f"equiv_{unit}"
        _, ports = read_header(newer_source, unit)
        values = top_parameters(next(path for path in newer_files if path.endswith(f"/{args.block}.v")))
        older_source = next(path for path in older_files if path.endswith(f"/{unit}.v"))
        driven = args.driven.get(unit)
        write_wrapper(work / "older_top.v", unit, older_source, ports, values, dropped, driven)
        write_wrapper(work / "newer_top.v", unit, newer_source, ports, values, dropped, driven)
        ports = [port for port in ports if port[2] not in dropped]
        older_extra, newer_extra = [str(work / "older_top.v")], [str(work / "newer_top.v")]

    started = time.time()
    reference = (args.ref_block if whole else args.ref_unit).format(
        top=top, out=work / "in" / "ref.v", findings=work / "in" / "ref.findings",
        files=" ".join(newer_files + newer_extra))
    if run(reference, work / "ref.log") != 0:
        return "did not run", "", "reference of the newer RTL failed (ref.log)", 0.0

    synthesis = args.synth.format(top=top, out=work / "synth", files=" ".join(older_files + older_extra))
    (work / "synth").mkdir()
    if run(synthesis, work / "synth.log") != 0:
        return "did not run", "", "synthesis of the older RTL failed (synth.log)", 0.0
    netlist = work / "synth" / f"{top}.v"
    if whole and args.removed_ports:
        if run(f"{args.drop_ports} {netlist} {work / 'in' / 'netlist.v'} {' '.join(args.removed_ports)}",
               work / "drop.log") != 0:
            return "did not run", "", "scan outputs could not be taken off the netlist (drop.log)", 0.0
    else:
        shutil.copy(netlist, work / "in" / "netlist.v")

    template = Path(args.job if any(port[2] in RESETS for port in ports) else args.job_unreset).read_text()
    (work / "job.yml").write_text(job_text(template, top, ports, args.lib, args.threads, budget))
    exit_code = run(args.equiv.format(job="job.yml"), work / "run.log", cwd=work, timeout=budget + 600)
    seconds = time.time() - started
    summary = subprocess.run(["bash", "-c", args.summary.format(work=work, exit=exit_code)],
                             capture_output=True, text=True)
    fields = (summary.stdout.strip().split("\t") + ["", "", ""])[:3]
    if summary.returncode != 0 or not fields[0]:
        return "did not run", "", f"no summary (exit {exit_code})", seconds
    return fields[0], fields[1], fields[2], seconds


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--older", type=Path, required=True, help="folder of the older release's RTL")
    parser.add_argument("--newer", type=Path, required=True, help="folder of the newer release's RTL")
    parser.add_argument("--files", required=True, help="RTL file names of the block, in reading order")
    parser.add_argument("--block", default="nootka_gtc")
    parser.add_argument("--units", required=True, help="unit modules, separated by spaces")
    parser.add_argument("--whole-budget", type=int, default=1200, help="seconds for the whole block")
    parser.add_argument("--unit-budget", type=int, default=300, help="seconds for each unit")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--lib", action="append", default=[], help="Liberty file, once each")
    parser.add_argument("--removed-ports", nargs="*", default=[], help="outputs taken off the whole block")
    parser.add_argument("--expect", action="append", default=[],
                        help="ROW=not equivalent:PORT,PORT for a difference that is there by design")
    parser.add_argument("--bad-case", action="append", default=[],
                        help="ROW:UNIT:SED, a broken copy of the newer unit that must differ")
    parser.add_argument("--without", action="append", default=[],
                        help="ROW:UNIT:PORT,PORT, a unit compared with these outputs left out")
    parser.add_argument("--drive", action="append", default=[],
                        help="UNIT:PORT=EXPRESSION, an input as the block drives it, on both sides")
    parser.add_argument("--skip-whole", action="store_true")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--job", required=True)
    parser.add_argument("--job-unreset", required=True, help="job for a module without a reset")
    parser.add_argument("--ref-block", required=True)
    parser.add_argument("--ref-unit", required=True)
    parser.add_argument("--synth", required=True)
    parser.add_argument("--equiv", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--drop-ports", required=True)
    args = parser.parse_args()
    args.work.mkdir(parents=True, exist_ok=True)
    args.driven = {}
    for item in args.drive:
        unit, rest = item.split(":", 1)
        port, expression = rest.split("=", 1)
        args.driven.setdefault(unit, {})[port] = expression

    names = args.files.split()
    older_files = [str((args.older / name).resolve()) for name in names]
    newer_files = [str((args.newer / name).resolve()) for name in names]
    for path in older_files + newer_files:
        if not Path(path).is_file():
            sys.exit(f"equiv_releases: missing {path}")

    expected = {}
    for item in args.expect:
        row, rest = item.split("=", 1)
        outcome, _, outputs = rest.partition(":")
        expected[row] = (outcome.replace("-", " "), [output for output in outputs.split(",") if output])

    rows = []
    for unit in args.units.split():
        source = str((args.newer / f"{unit}.v").resolve())
        same = Path(args.older / f"{unit}.v").read_bytes() == Path(source).read_bytes()
        rows.append((unit, unit, newer_files, source, "unchanged" if same else "changed", args.unit_budget, ()))
    for item in args.bad_case:
        row, unit, script = item.split(":")
        copy = args.work / "bad_cases" / row
        shutil.rmtree(copy, ignore_errors=True)
        shutil.copytree(args.newer, copy)
        with open(copy / f"{unit}.v", "w") as stream:
            subprocess.run(["sed", "-f", script, str(args.newer / f"{unit}.v")], stdout=stream, check=True)
        if (copy / f"{unit}.v").read_bytes() == (args.newer / f"{unit}.v").read_bytes():
            sys.exit(f"equiv_releases: bad case {script} changed nothing")
        files = [str((copy / name).resolve()) for name in names]
        rows.append((row, unit, files, str((copy / f"{unit}.v").resolve()), f"bad case, {Path(script).name}",
                     args.unit_budget, ()))
    for item in args.without:
        row, unit, outputs = item.split(":")
        rows.append((row, unit, newer_files, str((args.newer / f"{unit}.v").resolve()), f"without {outputs}",
                     args.unit_budget, tuple(outputs.split(","))))
    if not args.skip_whole:
        rows.append((args.block, args.block, newer_files, str((args.newer / f"{args.block}.v").resolve()),
                     "whole block", args.whole_budget, ()))

    results, failures = [], 0
    for row, unit, files, source, kind, budget, dropped in rows:
        outcome, outputs, reason, seconds = compare(args, row, unit, older_files, files, source, budget, dropped)
        if kind.startswith("bad case"):
            verdict = "rejected" if outcome == "not equivalent" else "MISSED"
        elif kind == "unchanged":
            verdict = "pass" if outcome == "equivalent" else "FAIL"
        elif row in expected:
            want, ports = expected[row]
            listed = outputs.split()
            by_design = outcome == want and listed and all(any(name.startswith(port) for port in ports) for name in listed)
            verdict = "by design" if by_design else "FAIL"
        else:
            verdict = "pass" if outcome == "equivalent" else "FAIL"
        failures += verdict in ("FAIL", "MISSED")
        results.append((row, kind, outcome, outputs, f"{seconds:.0f}", verdict, reason))
        print(f"equiv_releases: {row}: {outcome} in {seconds:.0f} s, {verdict} {outputs}".rstrip(), flush=True)

    header = ("Unit", "Kind", "Outcome", "Outputs that differ", "Seconds", "Verdict", "Reason")
    with open(args.work / "results.txt", "w") as stream:
        stream.write("\t".join(header) + "\n")
        for result in results:
            stream.write("\t".join(result) + "\n")
    widths = [max(len(str(result[column])) for result in results + [header]) for column in range(6)]
    for result in [header] + results:
        print("  ".join(str(value).ljust(width) for value, width in zip(result[:6], widths)))
    print(f"equiv_releases: {len(results) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
