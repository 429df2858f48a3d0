#!/usr/bin/env python3
"""Worst setup and hold paths of a sign-off run, by mode, as report lines."""

import argparse
import re
import sys
from pathlib import Path

PATH_START = re.compile(r"^Startpoint: (\S+)")
PATH_END = re.compile(r"^Endpoint: (\S+)")
GROUP = re.compile(r"^Path Group: (.+)")
SLACK = re.compile(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)")


def read_paths(report):
    paths = []
    start = end = group = None
    for line in report.read_text().splitlines():
        if found := PATH_START.match(line):
            start, end, group = found.group(1), None, None
        elif found := PATH_END.match(line):
            end = found.group(1)
        elif found := GROUP.match(line):
            group = found.group(1)
        elif found := SLACK.match(line):
            if start is None or end is None:
                sys.exit(f"signoff paths: slack without start or end in {report}")
            paths.append((float(found.group(1)), start, end, group or ""))
            start = end = group = None
    return sorted(paths)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="the sign-off run's output folder")
    parser.add_argument("--count", type=int, default=5)
    args = parser.parse_args()
    timing = Path(args.run) / "timing"
    if not timing.is_dir():
        sys.exit(f"signoff paths: {timing} is missing")
    modes = sorted(path.name for path in timing.iterdir() if path.is_dir())
    if not modes:
        sys.exit(f"signoff paths: no modes under {timing}")
    for mode in modes:
        for check, corner in (("setup", "slow_1p08V_125C"), ("hold", "fast_1p32V_m40C")):
            report = timing / mode / corner / f"{check}.rpt"
            if not report.exists():
                sys.exit(f"signoff paths: {report} is missing")
            paths = read_paths(report)
            if not paths:
                sys.exit(f"signoff paths: no paths read from {report}")
            print(f"{mode} {check} at {corner}")
            for slack, start, end, group in paths[:args.count]:
                print(f"  {slack:8.3f}  {start} -> {end}  ({group})")


if __name__ == "__main__":
    main()
