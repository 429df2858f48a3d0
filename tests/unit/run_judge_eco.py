"""Side-by-side judge bench over a list of scenarios, with the simulator command after --."""

import argparse
import concurrent.futures
import itertools
import re
import subprocess
import sys
import time
from pathlib import Path

FAULT_KINDS = ("order", "bit29")
MISS_KINDS = ("F3", "F4", "F3+F4")
KINDS = FAULT_KINDS + MISS_KINDS + ("other",)
RUN_TIMEOUT_S = 300

# A fault line without kinds names scenarios of the fault that 1.1 fixes
DEFAULT_FAULT_KINDS = FAULT_KINDS


def expand(word):
    """Brace expansion of one word: {a,b} and {m..n}."""
    match = re.search(r"\{([^{}]*)\}", word)
    if not match:
        return [word]
    body = match.group(1)
    span = re.fullmatch(r"(-?\d+)\.\.(-?\d+)", body)
    if span:
        first, last = int(span.group(1)), int(span.group(2))
        choices = [str(n) for n in range(first, last + 1)]
    else:
        choices = body.split(",")
    head, tail = word[:match.start()], word[match.end():]
    return [expanded for choice in choices for expanded in expand(head + choice + tail)]


def scenario_name(plusargs):
    parts = []
    for arg in plusargs:
        key, _, value = arg.lstrip("+").partition("=")
        parts.append(value if key == "scen" else key + value)
    return "_".join(parts)


def read_runs(path):
    """Scenarios, fault scenarios with the kinds the older judge must show, and listed misses."""
    scenarios = {}
    faults = {}
    misses = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        kind, rest = words[0], words[1:]
        if kind == "miss":
            if not rest:
                sys.exit(f"{path}:{number}: a miss needs a name")
            misses[rest[0]] = " ".join(rest[1:])
            continue
        if kind not in ("run", "fault") or not rest:
            sys.exit(f"{path}:{number}: expected run, fault or miss")
        fault_kinds = DEFAULT_FAULT_KINDS
        if kind == "fault" and not rest[0].startswith("+"):
            fault_kinds = tuple(rest[0].split(","))
            rest = rest[1:]
            unknown = [name for name in fault_kinds if name not in KINDS or name == "other"]
            if unknown or not rest:
                sys.exit(f"{path}:{number}: a fault line takes kinds of {', '.join(KINDS[:-1])}, then plusargs")
        for combination in itertools.product(*(expand(word) for word in rest)):
            name = scenario_name(combination)
            if kind == "run":
                scenarios.setdefault(name, list(combination))
            else:
                known = faults.setdefault(name, ())
                faults[name] = known + tuple(k for k in fault_kinds if k not in known)
    strays = sorted(set(faults) - set(scenarios))
    if strays:
        sys.exit(f"{path}: fault scenarios not among the runs: {' '.join(strays)}")
    return scenarios, faults, misses


def run_one(command, name, plusargs, logs):
    log = logs / f"{name}.log"
    start = time.monotonic()
    try:
        with open(log, "w") as out:
            status = subprocess.run(command + plusargs, stdout=out, stderr=subprocess.STDOUT,
                                    timeout=RUN_TIMEOUT_S).returncode
    except subprocess.TimeoutExpired:
        status = "timeout"
    return name, status, time.monotonic() - start


def read_result(log, releases):
    counts = {}
    labels = "|".join(re.escape(release) for release in releases)
    for line in Path(log).read_text(errors="replace").splitlines():
        match = re.match(rf"RESULT ({labels})((?: \S+=\d+)+)$", line)
        if match:
            counts[match.group(1)] = {key: int(value) for key, value in
                                      (pair.split("=") for pair in match.group(2).split())}
        match = re.match(r"RESULT bench=(\d+) lockstep=(\d+)$", line)
        if match:
            counts["bench"] = {"bench": int(match.group(1)), "lockstep": int(match.group(2))}
    return counts


def fail_lines(log, release):
    prefix = f"FAIL {release} "
    return [line for line in Path(log).read_text(errors="replace").splitlines()
            if line.startswith(prefix) or line.startswith("FAIL bench") or line.startswith("FAIL lockstep")]


def judge(status, counts, misses, older, newer):
    """Verdict on the newer judge: pass, miss (listed misses only) or fail."""
    problems = []
    if status != 0:
        problems.append(f"simulator exit {status}")
    for key in (older, newer, "bench"):
        if key not in counts:
            problems.append(f"no RESULT line for {key}")
    if problems:
        return "fail", problems, []

    new = counts[newer]
    if set(new) != set(KINDS) or set(counts[older]) != set(KINDS):
        problems.append("RESULT lines of unknown kinds")
    if counts["bench"]["bench"]:
        problems.append(f"{counts['bench']['bench']} bench errors")
    if counts["bench"]["lockstep"]:
        problems.append(f"{counts['bench']['lockstep']} lockstep errors")
    for kind in FAULT_KINDS + ("other",):
        if new.get(kind):
            problems.append(f"{newer} {kind}={new[kind]}")
    seen = []
    for kind in MISS_KINDS:
        if new.get(kind):
            if all(part in misses for part in kind.split("+")):
                seen.append(kind)
            else:
                problems.append(f"{newer} {kind}={new[kind]}, not a listed miss")
    if problems:
        return "fail", problems, seen
    return ("miss" if seen else "pass"), [], seen


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--runs", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--older", default="1.0", help="release label of the older judge")
    parser.add_argument("--newer", default="1.1", help="release label of the newer judge")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        sys.exit("no simulator command given")

    older, newer = args.older, args.newer
    scenarios, faults, misses = read_runs(args.runs)
    shown_kinds = tuple(kind for kind in KINDS if any(kind in kinds for kinds in faults.values()))
    if not scenarios:
        sys.exit(f"{args.runs} lists no scenario")
    logs = Path(args.out) / "logs"
    logs.mkdir(parents=True, exist_ok=True)

    # The first run builds the bench alone, the others share the build
    start = time.monotonic()
    names = list(scenarios)
    results = [run_one(command, names[0], scenarios[names[0]], logs)]
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        results += pool.map(lambda name: run_one(command, name, scenarios[name], logs), names[1:])
    elapsed = time.monotonic() - start

    tally = {"pass": 0, "miss": 0, "fail": 0}
    miss_runs = {kind: 0 for kind in MISS_KINDS}
    fault_shown = 0
    old_fault_elsewhere = []
    table = []
    for name, status, seconds in results:
        log = logs / f"{name}.log"
        counts = read_result(log, (older, newer))
        verdict, problems, seen = judge(status, counts, misses, older, newer)
        tally[verdict] += 1
        for kind in seen:
            miss_runs[kind] += 1
        old = counts.get(older, {})
        old_fault = {kind: old[kind] for kind in shown_kinds if old.get(kind)}
        old_text = " ".join(f"{kind}={count}" for kind, count in old_fault.items()) or "-"
        table.append(f"{name:40s} {verdict:5s} {seconds:6.1f} s  {older} fault: {old_text}"
                     + (f"  {newer}: {' '.join(seen)}" if seen else ""))

        if verdict == "fail":
            print(f"FAIL {name} on {newer}: {'; '.join(problems)}")
            for line in fail_lines(log, newer)[:6]:
                print(f"    {line}")
        elif verdict == "miss":
            print(f"listed miss {name}: {' '.join(seen)}")

        if name in faults:
            own = {kind: count for kind, count in old_fault.items() if kind in faults[name]}
            if own:
                fault_shown += 1
                print(f"{older} fault {name}: {old_text}")
            else:
                print(f"FAIL {name} on {older}: no {' or '.join(faults[name])} failure of its fault")
                for line in fail_lines(log, older)[:4]:
                    print(f"    {line}")
        elif old_fault:
            old_fault_elsewhere.append(name)

    summary = Path(args.out) / "summary.txt"
    summary.write_text("\n".join(table) + "\n")
    print(f"{older} also shows the fault in {len(old_fault_elsewhere)} scenarios not listed as fault scenarios"
          + (f": {' '.join(old_fault_elsewhere)}" if old_fault_elsewhere else ""))
    print("listed misses: " + ", ".join(f"{kind} in {count} runs" for kind, count in miss_runs.items()))
    print(f"{len(results)} scenarios in {elapsed:.0f} s with {args.jobs} jobs; "
          f"{newer}: {tally['pass']} passed, {tally['miss']} listed misses, {tally['fail']} failed; "
          f"{older}: the fault shown in {fault_shown} of {len(faults)} fault scenarios")
    print(f"table: {summary}")
    return 1 if tally["fail"] or fault_shown != len(faults) else 0


if __name__ == "__main__":
    sys.exit(main())
