#!/usr/bin/env python3
"""Reads an eqcheck report.json and prints one line for the results table:
outcome, then the outputs that differ and the checker's reason, tab separated."""
import json
import sys

OUTCOMES = {0: "equivalent", 1: "not equivalent", 2: "no answer", 3: "refused", 4: "refused", 5: "did not run"}


def main():
    folder, exit_code = sys.argv[1], int(sys.argv[2])
    try:
        report = json.load(open(f"{folder}/report.json"))
    except (OSError, ValueError):
        print(f"{OUTCOMES.get(exit_code, 'did not run')}\t\tno report (exit {exit_code})")
        return
    differences = (report.get("comparison") or {}).get("differences") or []
    outputs = sorted({entry.get("golden") or entry.get("candidate") or "" for entry in differences} - {""})
    frames = sorted({entry.get("frames") for entry in differences if entry.get("frames")})
    reason = (report.get("why") or "").replace("\t", " ").replace("\n", " ")
    if frames:
        reason += f" (frames {', '.join(str(frame) for frame in frames)})"
    print(f"{OUTCOMES.get(exit_code, 'did not run')}\t{' '.join(outputs)}\t{reason}")


if __name__ == "__main__":
    main()
