"""Lockstep of two channel builds in the channel bench, with the simulator command after --.

The command takes {files} and {cache} for the file list and the build cache,
as the Makefile's SIM_BENCH gives it. The next release's top is renamed
nootka_gtc_next and every module of the previous release gets the suffix
_prev, so that tests/unit/norm_lockstep.sv can run both under the bench.
With --late GATE the named clock gate's enable is delayed a cycle in the next
release, and every run must then end on a lockstep mismatch.
"""

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

TESTS = ("workload", "backpressure", "ring", "core_reset", "ring_reset", "reset_sweep",
         "frame_end", "settings", "edges", "numerics", "saturation", "end_order")
LOCKSTEP_TOP = Path(__file__).with_name("norm_lockstep.sv")
BENCH_LIST = "tb/nootka_gtc_tb.f"
BENCH = "tb/nootka_gtc_tb.sv"
PERIOD_NS = "8.695"
RUN_TIMEOUT_S = 1800


def module_names(rtl):
    names = set()
    for path in rtl.glob("*.v"):
        names.update(re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.M))
    return names


def rename_modules(text, renames):
    """Rename module declarations and instances, never other words."""
    for old, new in renames.items():
        text = re.sub(rf"^(\s*module\s+){old}\b", rf"\g<1>{new}", text, flags=re.M)
        text = re.sub(rf"^(\s*){old}(\s+(#|\w+\s*\())", rf"\g<1>{new}\g<2>", text, flags=re.M)
    return text


def copy_release(src, dest, renames):
    dest.mkdir(parents=True)
    for path in sorted((src / "rtl").glob("*.v")):
        (dest / path.name).write_text(rename_modules(path.read_text(), renames))
    return sorted(dest.glob("*.v"))


def delay_enable(rtl, gate):
    """Delay the enable of clock_gate u_GATE_gate by one cycle."""
    pattern = re.compile(rf"(    clock_gate u_{gate}_gate \(\n(?:.*\n)*?\s*\.enable\s*\()(\w+)(\))")
    for path in rtl.glob("*.v"):
        text = path.read_text()
        match = pattern.search(text)
        if not match:
            continue
        enable = match.group(2)
        late = (f"    reg {enable}_late;\n\n"
                f"    always @(posedge clk or negedge rst_n) begin\n"
                f"        if (!rst_n) {enable}_late <= 1'b0;\n"
                f"        else {enable}_late <= {enable};\n"
                f"    end\n\n")
        text = text[:match.start()] + late + match.group(1) + enable + "_late" + match.group(3) + text[match.end():]
        path.write_text(text)
        return f"{path.name}: u_{gate}_gate enable {enable} a cycle late"
    sys.exit(f"no clock gate u_{gate}_gate in {rtl}")


def prepare(args):
    work = args.work
    if work.exists():
        shutil.rmtree(work)
    prev_names = module_names(args.prev / "rtl")
    if "nootka_gtc" not in prev_names:
        sys.exit(f"{args.prev}/rtl has no nootka_gtc")
    prev_files = copy_release(args.prev, work / "prev", {name: name + "_prev" for name in prev_names})
    next_files = copy_release(args.next, work / "next", {"nootka_gtc": "nootka_gtc_next"})

    # no instance of the previous release may bind to a module of the next
    for path in prev_files:
        for name in prev_names:
            if re.search(rf"^\s*{name}(\s+(#|\w+\s*\())", path.read_text(), re.M):
                sys.exit(f"{path}: instance of {name} left unrenamed")

    mutation = delay_enable(work / "next", args.late) if args.late else None
    lockstep_top = work / LOCKSTEP_TOP.name
    shutil.copy(LOCKSTEP_TOP, lockstep_top)
    kit = [line for line in (args.next / BENCH_LIST).read_text().splitlines() if line.startswith("-v ")]
    files = kit + [str(path) for path in next_files + prev_files] + [str(lockstep_top), str(args.next / BENCH)]
    file_list = work / "files.f"
    file_list.write_text("\n".join(files) + "\n")
    return file_list, mutation


def run_test(command, test, log):
    try:
        with log.open("w") as out:
            status = subprocess.run(command + [f"+test={test}", f"+period_ns={PERIOD_NS}"], stdout=out,
                                    stderr=subprocess.STDOUT, timeout=RUN_TIMEOUT_S).returncode
    except subprocess.TimeoutExpired:
        return None, ["timed out"]
    lines = [line for line in log.read_text().splitlines()
             if line.startswith(("BENCH", "LOCKSTEP")) or line.startswith(f"{test}:")]
    return status, lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--prev", type=Path, required=True, help="previous release's sources (rtl/, tb/)")
    parser.add_argument("--next", type=Path, required=True, help="next release's sources (rtl/, tb/)")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--tests", nargs="+", default=list(TESTS))
    parser.add_argument("--late", metavar="GATE", help="delay the enable of u_GATE_gate; every run must fail")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        sys.exit("no simulator command given")

    file_list, mutation = prepare(args)
    if mutation:
        print(f"bad case: {mutation}")
    command = [word.replace("{files}", str(file_list)).replace("{cache}", str(args.work / "cache"))
               for word in command]

    failures = 0
    for test in args.tests:
        status, lines = run_test(command, test, args.work / f"{test}.log")
        passed = status == 0 and "BENCH PASS" in lines and any(line.startswith("LOCKSTEP PASS") for line in lines)
        caught = status not in (0, None) and any(line.startswith("LOCKSTEP FAIL") for line in lines)
        good = caught if args.late else passed
        failures += not good
        verdict = ("rejected" if caught else "NOT REJECTED") if args.late else ("pass" if passed else "FAIL")
        print(f"{test:13s} {verdict:12s} exit {status}")
        for line in lines[-4:]:
            print(f"    {line}")
    print(f"lockstep: {len(args.tests) - failures} of {len(args.tests)} as expected")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
