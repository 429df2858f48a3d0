#!/usr/bin/env python3
"""Signal pins of a DEF as a table, and the table back as a pins-only DEF.

A layout that keeps another release's pins reads them from the committed table,
so it needs no earlier layout built first. The sign-off's frozen check still
holds the result to the earlier release's DEF.
"""

import argparse
import re
import sys

HEADER = "# name layer x1 y1 x2 y2 status, in DEF units"


def read_def(path):
    units = None
    die = None
    pins = []
    inside = False
    name = None
    special = False
    layer = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
                continue
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                die = tuple(int(value) for value in match.groups())
                continue
            if line.startswith("PINS "):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END PINS"):
                break
            match = re.match(r"\s*- (\S+)", line)
            if match:
                name = match.group(1)
                special = "+ SPECIAL" in line
                layer = None
            match = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match and layer is None:
                layer = (match.group(1),) + tuple(int(value) for value in match.groups()[1:])
                continue
            match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if match and not special:
                status, x, y, orient = match.group(1), int(match.group(2)), int(match.group(3)), match.group(4)
                if orient != "N" or layer is None:
                    sys.exit(f"pin {name} of {path} is not a plain placed shape")
                name_layer, x1, y1, x2, y2 = layer
                pins.append((name, name_layer, x + x1, y + y1, x + x2, y + y2, status))
    if units is None or die is None:
        sys.exit(f"{path} has no units or die area")
    if not pins:
        sys.exit(f"{path} holds no signal pins")
    return units, die, pins


def write_table(units, die, pins, out):
    lines = [HEADER, f"units {units}", "die " + " ".join(str(value) for value in die)]
    lines += [" ".join(str(field) for field in pin) for pin in sorted(pins)]
    out.write("\n".join(lines) + "\n")


def read_table(path):
    units = None
    die = None
    pins = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "units" and len(fields) == 2:
                units = int(fields[1])
            elif fields[0] == "die" and len(fields) == 5:
                die = tuple(int(value) for value in fields[1:])
            elif len(fields) == 7 and fields[6] in ("PLACED", "FIXED"):
                pins.append((fields[0], fields[1], *(int(value) for value in fields[2:6]), fields[6]))
            else:
                sys.exit(f"{path}:{number}: unreadable line: {line.rstrip()}")
    if units is None or die is None or not pins:
        sys.exit(f"{path} lacks units, die area or pins")
    return units, die, pins


def write_def(units, die, pins, design, out):
    out.write(f'VERSION 5.8 ;\nDIVIDERCHAR "/" ;\nBUSBITCHARS "[]" ;\nDESIGN {design} ;\n')
    out.write(f"UNITS DISTANCE MICRONS {units} ;\n")
    out.write("DIEAREA ( {} {} ) ( {} {} ) ;\n".format(*die))
    out.write(f"PINS {len(pins)} ;\n")
    for name, layer, x1, y1, x2, y2, status in pins:
        # the shape about its centre, as the floorplan reads it
        x = (x1 + x2) // 2
        y = (y1 + y2) // 2
        out.write(f"    - {name} + NET {name} + USE SIGNAL\n")
        out.write(f"      + PORT\n        + LAYER {layer} ( {x1 - x} {y1 - y} ) ( {x2 - x} {y2 - y} )\n")
        out.write(f"        + {status} ( {x} {y} ) N ;\n")
    out.write("END PINS\nEND DESIGN\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--def", dest="def_path", help="DEF whose signal pins go into a table")
    source.add_argument("--table", help="table to write back as a pins-only DEF")
    parser.add_argument("--design", default="nootka_gtc")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    if args.def_path:
        units, die, pins = read_def(args.def_path)
        with open(args.out, "w") as out:
            out.write(f"# Written by scripts/pin_table.py from {args.def_path}\n")
            write_table(units, die, pins, out)
    else:
        units, die, pins = read_table(args.table)
        with open(args.out, "w") as out:
            write_def(units, die, pins, args.design, out)
    print(f"{len(pins)} pins written to {args.out}")


if __name__ == "__main__":
    main()
