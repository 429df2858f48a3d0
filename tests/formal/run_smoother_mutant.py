#!/usr/bin/env python3
"""Proof that the smoother's job_tail mutant of release 2.0 changes no output of the smoother as the channel feeds it."""

import argparse
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent

# The tail branch of the filter job, where the mutation tool holds job_tail at 1
SITE = re.compile(r"^(\s*)if \(store_write && job_tail\) begin$", re.M)
MUTANT_BRANCH = r"\1if (store_write && 1'b1) begin"

# A fault that any run from reset shows: a job waits from reset on, so the
# first tile read is granted late
FAULT_SITE = re.compile(r"(if \(!rst_n\)\n\s*job_wait <= )1'b0;")
FAULT = r"\g<1>1'b1;"

# The two smoothers share every peak, so the pair proof takes the peak's data
# as free, which leaves the normalizer's arithmetic out of the solver's work
PEAK_DATA = ("peak_row3", "peak_first_row", "peak_dx", "peak_dy", "peak_low")

RTL_FILES = ("accumulator.v", "prefix_adder.v", "normalizer.v", "smoother.v")

# Run only when named, since it takes about 20 minutes
ON_REQUEST = ("pair_test_mode",)

# Task, top, mode and engine, prover options, extra script lines, and what
# must come of it: pass, or fail with the named assertion
TASKS = (
    ("chain", "smoother_chain", "prove", "abc pdr", {}, [], ("pass", None)),
    ("reach", "smoother_chain", "cover", "smtbmc yices", {"depth": 40}, [], ("pass", None)),
    ("chain_free_totals", "smoother_chain", "bmc", "smtbmc yices", {"depth": 30},
     ["chformal -remove smoother_chain/peak_spacing"], ("fail", "stale_unread")),
    ("pair", "smoother_pair", "prove", "smtbmc yices", {"depth": 4},
     ["chformal -assert2assume smoother_pair/u_chain.peak_spacing smoother_pair/u_chain.stale_unread",
      "cutpoint " + " ".join(f"smoother_pair/w:u_chain.{name}" for name in PEAK_DATA)],
     ("pass", None)),
    ("pair_test_mode", "smoother_pair", "prove", "smtbmc yices", {"depth": 4},
     ["chformal -assert2assume smoother_pair/u_chain.peak_spacing smoother_pair/u_chain.stale_unread",
      "cutpoint " + " ".join(f"smoother_pair/w:u_chain.{name}" for name in PEAK_DATA)],
     ("pass", None)),
    ("pair_fault", "smoother_pair", "bmc", "abc bmc3", {"depth": 8},
     ["chformal -assert2assume smoother_pair/u_chain.peak_spacing smoother_pair/u_chain.stale_unread",
      "chformal -remove smoother_pair/registers_equal smoother_pair/shifted_equal"],
     ("fail", "ports_equal")),
)


def fail(message):
    print(f"smoother_mutant: {message}")
    sys.exit(1)


def write_mutant(source, dest, module, site, replacement):
    text = source.read_text()
    changed, count = site.subn(replacement, text)
    if count != 1:
        fail(f"{source} has {count} places for {module}, expected 1")
    changed, count = re.subn(r"^module smoother \(", f"module {module} (", changed, flags=re.M)
    if count != 1:
        fail(f"{source} declares module smoother {count} times, expected 1")
    dest.write_text(changed)


def sby_text(top, mode, engine, options, extra, files, parameters, mutant):
    sources = list(RTL_FILES) + ["smoother_chain.sv"]
    if top == "smoother_pair":
        sources += [mutant, "smoother_pair.sv"]
    lines = ["[options]", f"mode {mode}"]
    lines += [f"{key} {value}" for key, value in options.items()]
    lines += ["", "[engines]", engine, "", "[script]", "read_verilog clock_gate.v",
              f"read_slang -D FORMAL {' '.join(sources)} --top {top}{parameters}",
              f"prep -top {top}", "flatten", "formalff -declockgate"]
    lines += extra
    lines += ["", "[files]"] + [str(path) for path in files.values()]
    return "\n".join(lines) + "\n"


def replay(args, trace, cover, step, sources):
    """Runs a cover trace of the prover in the simulator on the RTL with the
    kit's clock gate, and checks that the cover is reached in the same cycle."""
    folder = trace.parent / f"replay_{cover}"
    folder.mkdir()
    bench = [line for line in trace.read_text().splitlines() if "UUT._witness_" not in line]
    (folder / "testbench.v").write_text("\n".join(bench) + "\n")
    files = folder / "files.f"
    lines = [f"-v {model}" for model in args.cell_model] + [str(args.rtl / "clock_gate.v")]
    lines += [str(path) for path in sources] + [str(folder / "testbench.v")]
    files.write_text("\n".join(lines) + "\n")
    command = [word.replace("{files}", str(files)).replace("{cache}", str(folder / "cache"))
               for word in args.simulator]
    log = folder / "run.log"
    with open(log, "w") as stream:
        try:
            status = subprocess.run(command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            return f"{trace.name} ran past {args.timeout} s"
    seen = re.findall(rf"^REPLAY {cover} (\d+)$", log.read_text(), re.M)
    if status != 0:
        return f"{trace.name} did not run in the simulator ({log})"
    if str(step) not in seen:
        return f"{trace.name} reached {cover} in cycles {', '.join(seen) or 'none'} of the simulator, step {step} of the prover"
    return None


def outcome(log):
    text = log.read_text() if log.is_file() else ""
    status = re.search(r"DONE \((\w+), rc=\d+\)", text)
    failed = [name.split(".")[-1] for name in re.findall(r"failed assertion (\S+) at ", text)]
    reached, trace = [], None
    for line in text.splitlines():
        found = re.search(r"summary: +cover trace: (\S+)\.vcd$", line)
        if found:
            trace = Path(found.group(1) + "_tb.v")
        found = re.search(r"reached cover statement (\S+) at \S+ step (\d+)", line)
        if found:
            reached.append((found.group(1).split(".")[-1], int(found.group(2)), trace))
    return (status.group(1) if status else "no result"), failed, reached


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", type=Path, default=ROOT / "build" / "release-2.0" / "src" / "rtl",
                        help="release 2.0's RTL (default: build/release-2.0/src/rtl)")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "smoother_mutant")
    parser.add_argument("--prover", default="sby")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each task")
    parser.add_argument("--tasks", help="names of the tasks to run, separated by commas (default: all)")
    parser.add_argument("--cell-model", action="append", default=[],
                        help="Verilog model of the kit's cells for the clock gate, once a file")
    parser.add_argument("simulator", nargs=argparse.REMAINDER,
                        help="-- and the simulator command with {files} and {cache}, to replay the cover traces")
    args = parser.parse_args()
    if args.simulator[:1] == ["--"]:
        args.simulator = args.simulator[1:]
    if not args.simulator or not any("{files}" in word for word in args.simulator):
        parser.error("the simulator command after -- must hold {files}")
    for model in args.cell_model:
        if not Path(model).is_file():
            fail(f"no cell model {model}")
    args.rtl, args.work = args.rtl.resolve(), args.work.resolve()

    for name in RTL_FILES:
        if not (args.rtl / name).is_file():
            fail(f"no {name} in {args.rtl}")
    if shutil.which(args.prover) is None:
        fail(f"{args.prover} is not on PATH")
    chosen = [task for task in TASKS
              if (task[0] in args.tasks.split(",") if args.tasks else task[0] not in ON_REQUEST)]
    if not chosen:
        fail(f"no task named in {args.tasks}")

    shutil.rmtree(args.work, ignore_errors=True)
    sources = args.work / "sources"
    sources.mkdir(parents=True)
    write_mutant(args.rtl / "smoother.v", sources / "smoother_mutant.v", "smoother_mutant", SITE, MUTANT_BRANCH)
    fault_source = sources / "smoother_fault_base.v"
    fault_source.write_text(SITE.sub(MUTANT_BRANCH, (args.rtl / "smoother.v").read_text()))
    write_mutant(fault_source, sources / "smoother_fault.v", "smoother_mutant", FAULT_SITE, FAULT)
    fault_source.unlink()

    common = {name: args.rtl / name for name in RTL_FILES}
    common["clock_gate.v"] = HERE / "clock_gate.v"
    common["smoother_chain.sv"] = HERE / "smoother_chain.sv"
    common["smoother_pair.sv"] = HERE / "smoother_pair.sv"

    results, failures = [], 0
    for name, top, mode, engine, options, extra, (want, assertion) in chosen:
        files = dict(common)
        mutant = "smoother_fault.v" if name == "pair_fault" else "smoother_mutant.v"
        if top == "smoother_pair":
            files[mutant] = sources / mutant
        job = args.work / f"{name}.sby"
        parameters = {"chain_free_totals": " -G FREE_TOTALS=1", "pair_test_mode": " -G FREE_TEST_MODE=1"}.get(name, "")
        job.write_text(sby_text(top, mode, engine, options, extra, files, parameters, mutant))

        started = time.time()
        log = args.work / f"{name}.log"
        with open(log, "w") as stream:
            try:
                subprocess.run([args.prover, "-f", str(job)], cwd=args.work, stdout=stream,
                               stderr=subprocess.STDOUT, timeout=args.timeout)
                timed_out = False
            except subprocess.TimeoutExpired:
                timed_out = True
        seconds = time.time() - started
        status, failed, reached = outcome(log)

        if timed_out:
            verdict, detail = "FAIL", f"ran past {args.timeout} s"
        elif want == "pass":
            verdict = "ok" if status == "PASS" else "FAIL"
            detail = ""
            if mode == "cover":
                detail = f"covers reached: {', '.join(f'{cover} at {step}' for cover, step, _ in reached)}"
                chain = [args.rtl / name for name in RTL_FILES] + [HERE / "smoother_chain.sv"]
                for cover, step, trace in reached:
                    if trace is None or not trace.is_file():
                        problem = f"no trace for {cover}"
                    else:
                        problem = replay(args, trace, cover, step, chain)
                    if problem:
                        verdict, detail = "FAIL", problem
                        break
                else:
                    detail += ", each replayed in the simulator"
        else:
            verdict = "ok" if status == "FAIL" and assertion in failed else "FAIL"
            detail = f"failed: {', '.join(failed) or 'nothing'}"
        failures += verdict != "ok"
        results.append((name, f"expect {want}", status, f"{seconds:.0f}", verdict, detail))
        print(f"smoother_mutant: {name}: {status} in {seconds:.0f} s, {verdict} {detail}".rstrip(), flush=True)

    header = ("Task", "Expected", "Prover", "Seconds", "Verdict", "Detail")
    with open(args.work / "results.txt", "w") as stream:
        for row in [header] + results:
            stream.write("\t".join(row) + "\n")
    print(f"smoother_mutant: {len(results) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
