#!/usr/bin/env python3
"""Largest difference of each pin's timing and capacitance figures between two Liberty views."""

import argparse
import re
import sys

NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")


def read_pins(path):
    """Numbers of each pin's groups, keyed by pin and by the group's place in it."""
    pins = {}
    pin = None
    depth = 0
    pin_depth = None
    group = []
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
            if found and pin is None:
                pin = found.group(1)
                pin_depth = depth
                pins[pin] = {}
                group = []
            elif pin is not None:
                found = re.match(r"\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", line)
                if found:
                    group.append(f"{found.group(1)}({found.group(2)})")
                found = re.match(r"\s*(values|capacitance|rise_capacitance|fall_capacitance)\s*[(:]", line)
                if found:
                    key = "/".join(group) + "/" + found.group(1)
                    numbers = [float(value) for value in NUMBER.findall(line.split(found.group(1), 1)[1])]
                    pins[pin].setdefault(key, []).extend(numbers)
            depth += line.count("{") - line.count("}")
            if pin is not None:
                while group and depth <= pin_depth + len(group):
                    group.pop()
                if depth <= pin_depth:
                    pin = None
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--pins", default="*", help="pin name pattern, * as wildcard")
    args = parser.parse_args()
    pattern = re.compile("^" + re.escape(args.pins).replace(r"\*", ".*") + "$")

    before = read_pins(args.before)
    after = read_pins(args.after)
    if not before or not after:
        sys.exit("compare_liberty: no pins read")
    if set(before) != set(after):
        sys.exit(f"compare_liberty: pins differ: {sorted(set(before) ^ set(after))[:10]}")
    shown = 0
    for pin in sorted(before):
        if not pattern.match(pin):
            continue
        if set(before[pin]) != set(after[pin]):
            print(f"{pin}: groups differ")
            continue
        worst = 0.0
        worst_key = ""
        for key, values in before[pin].items():
            other = after[pin][key]
            if len(values) != len(other):
                print(f"{pin}: {key} has {len(values)} and {len(other)} figures")
                continue
            for a, b in zip(values, other):
                if abs(a - b) > worst:
                    worst = abs(a - b)
                    worst_key = key
        print(f"{pin:24s} {worst:.6f}  {worst_key}")
        shown += 1
    if shown == 0:
        sys.exit(f"compare_liberty: no pin matches {args.pins}")


if __name__ == "__main__":
    main()
