#!/usr/bin/env python3
"""Setup and hold slack of an ECO's endpoints, from a sign-off run's timing tables."""

import argparse
import sys
from pathlib import Path

CORNERS = ("slow_1p08V_125C", "fast_1p32V_m40C")
MODES = ("func", "shift")
SETUP_CHECKS = {"setup", "recovery"}
HOLD_CHECKS = {"hold", "removal"}


def read_table(path):
    worst = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) < 6:
                raise SystemExit(f"{path}: short slack line: {line.strip()}")
            side, check, slack, endpoint = fields[1], fields[2], float(fields[4]), fields[5]
            if check in SETUP_CHECKS:
                key = (endpoint, "setup")
            elif check in HOLD_CHECKS:
                key = (endpoint, "hold")
            else:
                continue
            if side not in ("max", "min"):
                raise SystemExit(f"{path}: unknown side {side}")
            worst[key] = min(worst.get(key, slack), slack)
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--endpoints", required=True, help="one endpoint pin a line")
    parser.add_argument("--timing", required=True, help="timing folder of a sign-off run")
    args = parser.parse_args()

    # The database escapes brackets in some names, the timing tables do not
    endpoints = []
    for line in open(args.endpoints):
        name = line.strip().replace("\\", "")
        if name and not name.startswith("#") and name not in endpoints:
            endpoints.append(name)
    if not endpoints:
        raise SystemExit(f"{args.endpoints} lists no endpoint")

    tables = {}
    for mode in MODES:
        for corner in CORNERS:
            path = Path(args.timing) / mode / corner / "sta.tsv"
            if not path.is_file():
                raise SystemExit(f"timing table {path} is missing")
            tables[mode, corner] = read_table(path)

    columns = [(mode, corner, kind) for mode in MODES for corner in CORNERS for kind in ("setup", "hold")]
    print("endpoint\t" + "\t".join(f"{mode} {corner.split('_')[0]} {kind}" for mode, corner, kind in columns))
    untimed = []
    worst = {}
    for endpoint in endpoints:
        cells = []
        for mode, corner, kind in columns:
            slack = tables[mode, corner].get((endpoint, kind))
            if slack is None:
                cells.append("-")
            else:
                cells.append(f"{slack:.3f}")
                worst[kind] = min(worst.get(kind, slack), slack)
        if all(cell == "-" for cell in cells):
            untimed.append(endpoint)
        print(endpoint + "\t" + "\t".join(cells))

    # An endpoint that no mode and corner times is a misread name, not a pass
    if untimed:
        print(f"FAIL {len(untimed)} endpoints have no slack in any mode or corner: {' '.join(untimed[:5])}")
        return 1
    if "setup" not in worst or "hold" not in worst:
        print("FAIL no setup or no hold slack was found")
        return 1
    print(f"worst over the ECO's endpoints: setup {worst['setup']:.3f} ns, hold {worst['hold']:.3f} ns")
    if worst["setup"] < 0 or worst["hold"] < 0:
        print("FAIL an ECO endpoint has negative slack")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
