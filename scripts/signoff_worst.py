"""Worst setup and hold endpoints of a sign-off timing table, as watch lines"""
import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("table", help="sta.tsv of one mode and corner")
parser.add_argument("--count", type=int, default=5)
args = parser.parse_args()

checks = {"max": ("setup", "output setup"), "min": ("hold", "output hold")}
ends = {"max": [], "min": []}
try:
    with open(args.table) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or len(fields) < 6:
                continue
            side, check = fields[1], fields[2]
            if side in checks and check in checks[side]:
                ends[side].append((float(fields[4]), fields[5]))
except OSError as error:
    sys.exit(f"signoff_worst: {error}")

for side in ("max", "min"):
    if not ends[side]:
        sys.exit(f"signoff_worst: no {side} slacks in {args.table}")
    for slack, pin in sorted(ends[side])[: args.count]:
        print(side, pin)
        print(f"# {side} {slack:.4f} {pin}", file=sys.stderr)
