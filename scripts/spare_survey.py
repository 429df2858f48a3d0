"""Figures behind the spare cell plan: units and flops by clock on a layout,
the cells that earlier ECOs added and how far they lay from their logic, and
the wire that each spare type can drive under the transition limit

$PYTHON_EXE scripts/spare_survey.py --def START.def --liberty SLOW.lib \
    [--eco RELEASE:ECO.def:PREFIX ...] [--cells CELL ...]
"""
import argparse
import collections
import math
import os
import re
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_picture import assign_units, clock_trunk, read_def, read_lef  # noqa: E402

FLOP = re.compile(r"sg13g2_s?df\w+")
FILL = re.compile(r"sg13g2_(fill|decap|antenna)\w*")
# Signal wire capacitance of the layout's parasitics model (pF/um)
WIRE_PF_PER_UM = 1.73072e-4
INPUT_SLEW_NS = 0.2


def fail(message):
    sys.exit(f"spare_survey: {message}")


def liberty_tables(path, cells):
    """Output transition tables of the named cells: cell -> list of
    (index_1, index_2, values) for every rise and fall transition table"""
    tables = collections.defaultdict(list)
    cell = None
    with open(path) as handle:
        text = handle.read()
    for block in re.split(r"\n\s*cell\s*\(", text)[1:]:
        cell = re.match(r"\s*\"?(\w+)\"?\s*\)", block).group(1)
        if cell not in cells:
            continue
        for kind in ("rise_transition", "fall_transition"):
            for found in re.finditer(kind + r"\s*\(\s*\"?\w+\"?\s*\)\s*\{(.*?)\}", block, re.S):
                body = found.group(1)
                index_1 = [float(x) for x in re.search(r"index_1\s*\(\s*\"([^\"]+)\"", body).group(1).split(",")]
                index_2 = [float(x) for x in re.search(r"index_2\s*\(\s*\"([^\"]+)\"", body).group(1).split(",")]
                rows = re.search(r"values\s*\((.*?)\)\s*;", body, re.S).group(1)
                values = [[float(x) for x in row.split(",")] for row in re.findall(r"\"([^\"]+)\"", rows)]
                tables[cell].append((index_1, index_2, values))
    missing = [name for name in cells if name not in tables]
    if missing:
        fail(f"no transition tables for {missing} in {path}")
    return tables


def interpolate(axis, values, point):
    for low in range(len(axis) - 1):
        if point <= axis[low + 1] or low == len(axis) - 2:
            span = axis[low + 1] - axis[low]
            weight = (point - axis[low]) / span
            return values[low] + weight * (values[low + 1] - values[low])
    return values[-1]


def load_at_limit(tables, limit_ns):
    """Largest load (pF) at which every transition table stays within the limit"""
    least = math.inf
    for index_1, index_2, values in tables:
        column = [interpolate(index_1, [row[j] for row in values], INPUT_SLEW_NS) for j in range(len(index_2))]
        if column[0] > limit_ns:
            return 0.0
        load = index_2[-1]
        for j in range(len(index_2) - 1):
            if column[j + 1] > limit_ns:
                load = index_2[j] + (limit_ns - column[j]) / (column[j + 1] - column[j]) * (index_2[j + 1] - index_2[j])
                break
        least = min(least, load)
    return least


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--eco", action="append", default=[], help="RELEASE:DEF:PREFIX of an earlier ECO layout")
    parser.add_argument("--cells", nargs="*", default=[], help="spare types whose wire reach is given")
    parser.add_argument("--limit-ns", type=float, default=0.8)
    parser.add_argument("--derate", type=float, default=0.07, help="end-of-life derate taken off the limit")
    args = parser.parse_args()

    kit = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref")
    lefs = [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")] + [
        os.path.join(kit, "sg13g2_sram", "lef", f"{master}.lef")
        for master in ("RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist")]
    for path in lefs + [args.layout, args.liberty]:
        if not os.path.exists(path):
            fail(f"missing input {path}")
    sizes, outputs = {}, {}
    for path in lefs:
        read_lef(path, sizes, outputs)

    # Units and flops by clock on the start layout
    dbu, die, components, ports, nets, wires = read_def(args.layout)
    if not components:
        fail(f"no placed instances in {args.layout}")
    macros = {name for name, (master, *_) in components.items() if master.startswith("RM_IHPSG13")}
    trunk, clock_cells, clock_nets = clock_trunk(ports, components, nets, outputs)
    units = assign_units(components, nets, clock_cells, clock_nets, macros)
    domain_of_net = {}
    for port in ("ring_clk", "clk"):
        if port not in ports:
            fail(f"no port {port} in {args.layout}")
        _, _, seen = clock_trunk({"clk": ports[port]}, components, nets, outputs)
        for net in seen:
            domain_of_net[net] = port
    clock_pin = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if pin == "CLK":
                clock_pin[inst] = net

    rows = collections.defaultdict(lambda: {"cells": 0, "area": 0.0, "clk": 0, "ring_clk": 0, "xs": []})
    logic_cells = 0
    for name, (master, x, y, _) in components.items():
        if name in macros or FILL.fullmatch(master):
            continue
        logic_cells += 1
        row = rows[units.get(name, "other")]
        width, height = sizes[master]
        row["cells"] += 1
        row["area"] += width * height
        row["xs"].append(x + width / 2)
        if FLOP.fullmatch(master):
            domain = domain_of_net.get(clock_pin.get(name), "unclocked")
            row[domain] = row.get(domain, 0) + 1
    total_area = sum(row["area"] for row in rows.values())
    print(f"start layout {args.layout}: {logic_cells} cells, {total_area:.0f} um2 without fill and macros")
    print(f"{'unit':16s} {'cells':>7s} {'area um2':>9s} {'clk flops':>9s} {'ring flops':>10s} {'x from':>7s} {'x to':>7s}")
    for unit, row in sorted(rows.items(), key=lambda item: -item[1]["area"]):
        xs = sorted(row["xs"])
        low, high = xs[len(xs) // 20], xs[(len(xs) * 19) // 20]
        print(f"{unit:16s} {row['cells']:7d} {row['area']:9.0f} {row['clk']:9d} {row['ring_clk']:10d} {low:7.0f} {high:7.0f}")

    # Cells of earlier ECOs and their distance to the start cells they joined
    for item in args.eco:
        try:
            release, path, prefix = item.split(":")
        except ValueError:
            fail(f"--eco {item} is not RELEASE:DEF:PREFIX")
        if not os.path.exists(path):
            fail(f"missing input {path}")
        _, _, eco_components, _, eco_nets, _ = read_def(path)
        added = {name: value for name, value in eco_components.items()
                 if name.startswith(prefix) and not FILL.fullmatch(value[0])}
        if not added:
            fail(f"no cells named {prefix}* in {path}")
        by_master = collections.Counter(value[0] for value in added.values())
        print(f"\nrelease {release}: {len(added)} cells added ({path})")
        for master, count in by_master.most_common():
            print(f"  {master:20s} {count:3d}")
        centre = {}
        for name, (master, x, y, _) in eco_components.items():
            width, height = sizes.get(master, (0.0, 0.0))
            centre[name] = (x + width / 2, y + height / 2)
        nets_of = collections.defaultdict(list)
        for net, pins in eco_nets.items():
            if len(pins) <= 64:
                for inst, _ in pins:
                    nets_of[inst].append(net)
        nearest, reach = [], []
        for name in added:
            joined = [inst for net in nets_of[name] for inst, _ in eco_nets[net]
                      if inst != name and inst in centre and not inst.startswith(prefix)]
            if not joined:
                continue
            x, y = centre[name]
            distances = [abs(centre[other][0] - x) + abs(centre[other][1] - y) for other in joined]
            nearest.append(min(distances))
            reach.append(max(distances))
        print(f"  distance to the nearest start cell joined: median {statistics.median(nearest):.1f} um, "
              f"largest {max(nearest):.1f} um")
        print(f"  distance to the farthest start cell joined: median {statistics.median(reach):.1f} um, "
              f"largest {max(reach):.1f} um")

    # Wire each spare type drives at the transition limit, at the slow corner
    if args.cells:
        limit = args.limit_ns / (1.0 + args.derate)
        tables = liberty_tables(args.liberty, set(args.cells))
        print(f"\nwire at the transition limit ({limit:.3f} ns, input {INPUT_SLEW_NS} ns, {os.path.basename(args.liberty)})")
        for cell in args.cells:
            load = load_at_limit(tables[cell], limit)
            width, height = sizes[cell]
            print(f"  {cell:20s} {load * 1000:7.1f} fF  {load / WIRE_PF_PER_UM:7.0f} um  {width * height:6.2f} um2")


if __name__ == "__main__":
    main()
