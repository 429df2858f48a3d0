#!/usr/bin/env python3
"""Puts the routed changed nets of one DEF into another that has the same cells and connections."""

import argparse
import re
import sys

PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def fail(message):
    sys.exit(f"def_splice: FAIL {message}")


def net_statements(path):
    """The file's lines, and each net statement's first and last line and its pins."""
    lines = open(path).read().split("\n")
    statements = {}
    inside, name, first, pins, in_pins = False, None, 0, [], False
    for number, line in enumerate(lines):
        words = line.split()
        if not inside:
            if words[:1] == ["NETS"]:
                inside = True
            continue
        if words[:2] == ["END", "NETS"]:
            break
        if words[:1] == ["-"]:
            name, first, pins, in_pins = words[1], number, [], True
            line = " ".join(words[2:])
        if in_pins:
            if " +" in f" {line}":
                in_pins = False
                line = f" {line}".split(" +")[0]
            pins.extend(PIN.findall(line))
        if words and words[-1] == ";":
            statements[name.replace("\\", "")] = (first, number, sorted(pins))
    return lines, statements


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--into", required=True, help="DEF with the edits")
    parser.add_argument("--routed", required=True, help="DEF from the route session")
    parser.add_argument("--nets", required=True, help="nets routed in the route session, one a line")
    parser.add_argument("--branches", help="kept nets, each with the branch net of the route session whose "
                        "wires it takes on, one pair a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    names = [line.strip().replace("\\", "") for line in open(args.nets) if line.strip()]
    into, into_nets = net_statements(args.into)
    routed, routed_nets = net_statements(args.routed)
    replace = {}
    for name in names:
        if name not in into_nets or name not in routed_nets:
            fail(f"net {name} is missing from one of the two DEFs")
        if into_nets[name][2] != routed_nets[name][2]:
            fail(f"net {name} connects other pins in {args.routed} than in {args.into}")
        start, end, _ = into_nets[name]
        first, last, _ = routed_nets[name]
        replace[start] = (end, routed[first:last + 1])
    pairs = [line.replace("\\", "").split()[:2] for line in open(args.branches) if line.strip()] if args.branches else []
    for name, branch in pairs:
        if name not in into_nets or branch not in routed_nets:
            fail(f"kept net {name} or its branch {branch} is missing")
        start, end, _ = into_nets[name]
        if any("NONDEFAULTRULE" in line for line in into[start:end + 1]):
            fail(f"kept net {name} has a non-default rule, which would widen its branch")
        first, last, _ = routed_nets[branch]
        wires = routed[first:last + 1]
        at = next((index for index, line in enumerate(wires) if "+ ROUTED" in line), None)
        if at is None:
            fail(f"branch {branch} of {name} has no wires")
        wires = [wires[at].replace("+ ROUTED", "NEW", 1)] + wires[at + 1:]
        text = list(into[start:end + 1])
        text[-1] = re.sub(r"\s*;\s*$", "", text[-1])
        if not any("ROUTED" in line for line in text):
            wires[0] = wires[0].replace("NEW", "+ ROUTED", 1)
        replace[start] = (end, text + wires)
    if len(into_nets) + len(pairs) != len(routed_nets):
        fail(f"{args.into} has {len(into_nets)} nets and {args.routed} {len(routed_nets)}, "
             f"with {len(pairs)} branches")

    out = []
    number = 0
    while number < len(into):
        if number in replace:
            end, text = replace[number]
            out.extend(text)
            number = end + 1
        else:
            out.append(into[number])
            number += 1
    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    unrouted = [name for name in names
                if not any("ROUTED" in line for line in routed[routed_nets[name][0]:routed_nets[name][1] + 1])]
    print(f"def_splice: {len(replace) - len(pairs)} nets and {len(pairs)} branches from {args.routed} into {args.out}, "
          f"{len(unrouted)} nets without wires (a net of one pin)")


if __name__ == "__main__":
    main()
