#!/usr/bin/env python3
"""Cell count and area of a flat netlist by unit."""

import argparse
import collections
import os
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
MACRO_OUTPUTS = re.compile(r"^[AB]_DOUT")
INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\w+)\s*\(")
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[\w\[\]\.$]+|\{[^}]*\}|)\s*\)")


def unit_of(name):
    name = name.lstrip("\\")
    head = name.split(".", 1)[0]
    return head if head.startswith("u_") and "." in name else ""


def cell_areas(liberty):
    areas = {}
    cell = None
    with open(liberty) as handle:
        for line in handle:
            found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if found:
                cell = found.group(1)
                continue
            found = re.match(r"\s*area\s*:\s*([\d.]+)", line)
            if found and cell and cell not in areas:
                areas[cell] = float(found.group(1))
    return areas


def read_netlist(path):
    cells = {}
    current = None
    text = []
    with open(path) as handle:
        for line in handle:
            if current is None:
                found = INSTANCE.match(line)
                if found:
                    current = (found.group(1), found.group(2).strip())
                    text = [line[found.end():]]
                    if ");" in line:
                        cells[current[1]] = (current[0], "".join(text))
                        current = None
                continue
            text.append(line)
            if line.strip().endswith(");"):
                cells[current[1]] = (current[0], "".join(text))
                current = None
    netlist = {}
    for name, (master, body) in cells.items():
        outputs, inputs = [], []
        for pin, net in CONNECTION.findall(body):
            net = net.strip()
            if not net or net.startswith("{") or net.startswith("1'b"):
                continue
            if pin in OUTPUT_PINS or MACRO_OUTPUTS.match(pin):
                outputs.append(net)
            else:
                inputs.append(net)
        netlist[name] = (master, outputs, inputs)
    return netlist


def sequential(master):
    return (master.startswith("RM_") or "dfr" in master or "dll" in master
            or "lgcp" in master or "sdf" in master)


def assign_units(netlist):
    """Registers, gates and macros by name; other cells take the unit of the
    nearest of these in their fan-out, or of their fan-in where none is."""
    loads = collections.defaultdict(list)
    drivers = {}
    for name, (master, outputs, inputs) in netlist.items():
        for net in inputs:
            loads[net].append(name)
        for net in outputs:
            drivers[net] = name
    units = {}
    frontier = []
    for name, (master, outputs, inputs) in netlist.items():
        if sequential(master) or unit_of(name):
            units[name] = unit_of(name) or "top"
            if sequential(master):
                frontier.append(name)
    # Backward from the sequential cells' inputs
    while frontier:
        following = []
        for name in frontier:
            for net in netlist[name][2]:
                driver = drivers.get(net)
                if driver and driver not in units:
                    units[driver] = units[name]
                    following.append(driver)
        frontier = following
    # Forward for cells that reach only ports
    frontier = [name for name in units]
    while frontier:
        following = []
        for name in frontier:
            for net in netlist[name][1]:
                for load in loads.get(net, []):
                    if load not in units:
                        units[load] = units[name]
                        following.append(load)
        frontier = following
    for name in netlist:
        units.setdefault(name, "top")
    return units


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--liberty", required=True, action="append",
                        help="Liberty files for cell areas")
    args = parser.parse_args()
    if not os.path.exists(args.netlist):
        sys.exit(f"unit cells: netlist {args.netlist} is missing")
    areas = {}
    for liberty in args.liberty:
        areas.update(cell_areas(liberty))
    netlist = read_netlist(args.netlist)
    if not netlist:
        sys.exit("unit cells: no cells read")
    units = assign_units(netlist)
    table = collections.defaultdict(lambda: [0, 0, 0, 0.0])
    for name, (master, outputs, inputs) in netlist.items():
        if master.startswith("RM_"):
            continue
        if master not in areas:
            sys.exit(f"unit cells: no area for {master}")
        row = table[units[name]]
        row[0] += 1
        if "dfr" in master or "sdf" in master:
            row[1] += 1
        if "lgcp" in master:
            row[2] += 1
        row[3] += areas[master]
    total = [sum(row[i] for row in table.values()) for i in range(4)]
    print(f"{'unit':16s} {'cells':>8s} {'flops':>8s} {'gates':>6s} {'area um2':>12s} {'share':>6s}")
    for unit in sorted(table, key=lambda key: -table[key][0]):
        cells, flops, gates, area = table[unit]
        print(f"{unit:16s} {cells:8d} {flops:8d} {gates:6d} {area:12.0f} {100.0 * cells / total[0]:5.1f}%")
    print(f"{'total':16s} {total[0]:8d} {total[1]:8d} {total[2]:6d} {total[3]:12.0f}")


if __name__ == "__main__":
    main()
