"""Spare cells of a layout: islands, types by unit region, reach from the
logic, and the clock connection that each island's flops can take

$PYTHON_EXE scripts/spare_map.py --def LAYOUT.def [--reach UM] [--ring-islands N]
"""
import argparse
import collections
import math
import os
import re
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_picture import assign_units, clock_trunk, is_clock_gate, is_repeater, read_def, read_lef  # noqa: E402

FILL = re.compile(r"sg13g2_(fill|decap|antenna)\w*")
FLOP = re.compile(r"sg13g2_s?df\w+")
FANOUT = 8
REGION_UM = 60.0


def fail(message):
    sys.exit(f"spare_map: FAIL {message}")


def ungated_nets(port_net, components, nets, outputs):
    """Nets below a clock port through buffers and inverters only, with their
    loads, their register loads and whether they reach a macro"""
    by_pin = collections.defaultdict(list)
    for net, pins in nets.items():
        for inst, pin in pins:
            by_pin[inst].append((pin, net))
    result = {}
    pending = [port_net]
    while pending:
        net = pending.pop()
        if net in result:
            continue
        loads, registers, macro = 0, 0, False
        for inst, pin in nets.get(net, []):
            if inst == "PIN" or inst not in components:
                continue
            master = components[inst][0]
            if pin in outputs.get(master, ()):
                continue
            loads += 1
            if master.startswith("RM_IHPSG13") or "_macro_" in inst:
                macro = True
            if is_repeater(master):
                for other_pin, other_net in by_pin[inst]:
                    if other_pin in outputs.get(master, ()):
                        pending.append(other_net)
            elif not is_clock_gate(master):
                registers += 1
        result[net] = (loads, registers, macro)
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--reach", type=float, default=150.0,
                        help="largest distance (um) from a spare flop to its clock connection")
    parser.add_argument("--ring-islands", type=int, default=1,
                        help="islands that must hold a flop with a connection on ring_clk")
    args = parser.parse_args()

    kit = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref")
    lefs = [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")] + [
        os.path.join(kit, "sg13g2_sram", "lef", f"{master}.lef")
        for master in ("RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist")]
    for path in lefs + [args.layout]:
        if not os.path.exists(path):
            fail(f"missing input {path}")
    sizes, outputs = {}, {}
    for path in lefs:
        read_lef(path, sizes, outputs)
    dbu, die, components, ports, nets, wires = read_def(args.layout)
    macros = {name for name, (master, *_) in components.items() if master.startswith("RM_IHPSG13")}

    def centre(name):
        master, x, y, _ = components[name]
        width, height = sizes[master]
        return x + width / 2, y + height / 2

    spares = {name for name in components if name.startswith("spare_")}
    if not spares:
        fail(f"no spare cells in {args.layout}")
    islands = collections.defaultdict(list)
    for name in spares:
        islands[name.split("_")[1]].append(name)
    logic = [name for name, (master, *_) in components.items()
             if name not in macros and name not in spares and not FILL.fullmatch(master)]
    spare_area = sum(sizes[components[name][0]][0] * sizes[components[name][0]][1] for name in spares)
    logic_area = sum(sizes[components[name][0]][0] * sizes[components[name][0]][1] for name in logic)
    clock_buffers = {name for name in spares if "_clock_" in name}
    types = collections.Counter(components[name][0] for name in spares - clock_buffers)
    print(f"spare_map: {args.layout}")
    print(f"{len(spares)} spare cells in {len(islands)} islands, {100.0 * len(spares) / (len(spares) + len(logic)):.2f}% "
          f"of the {len(spares) + len(logic)} cells and {spare_area:.0f} um2, "
          f"{100.0 * spare_area / (spare_area + logic_area):.2f}% of the cell area (fill and macros left out)")
    for master, count in sorted(types.items()):
        print(f"  {master:20s} {count:6d}")
    print(f"  {'leaf buffers':20s} {len(clock_buffers):6d}  (clock room for spare flops, outputs open)")

    # Reach: every logic cell to the nearest island's centre
    island_names = sorted(islands)
    island_xy = {}
    for island in island_names:
        points = [centre(name) for name in islands[island]]
        island_xy[island] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    grid = numpy.array([island_xy[island] for island in island_names])
    cells = numpy.array([centre(name) for name in logic])
    nearest = numpy.full(len(cells), numpy.inf)
    nearest_manhattan = numpy.full(len(cells), numpy.inf)
    for x, y in grid:
        nearest = numpy.minimum(nearest, numpy.hypot(cells[:, 0] - x, cells[:, 1] - y))
        nearest_manhattan = numpy.minimum(nearest_manhattan, numpy.abs(cells[:, 0] - x) + numpy.abs(cells[:, 1] - y))
    worst = int(numpy.argmax(nearest))
    print(f"distance from a logic cell to the nearest island: median {numpy.median(nearest):.0f} um, "
          f"largest {nearest[worst]:.0f} um ({logic[worst]}), largest Manhattan {nearest_manhattan.max():.0f} um")

    # Types by unit region, each island taking the unit most common round it
    trunk, clock_cells, clock_nets = clock_trunk(ports, components, nets, outputs)
    units = assign_units(components, nets, clock_cells, clock_nets, macros)
    region_of = {}
    for island in island_names:
        x, y = island_xy[island]
        near = numpy.hypot(cells[:, 0] - x, cells[:, 1] - y) <= REGION_UM
        votes = collections.Counter(units.get(logic[index]) for index in numpy.nonzero(near)[0]
                                    if units.get(logic[index]) not in (None, "clock tree", "other", "spare cells"))
        region_of[island] = votes.most_common(1)[0][0] if votes else "other"
    short = {"sg13g2_": ""}
    columns = sorted(types)
    print(f"\nspare types by unit region (an island counts for the unit most common within {REGION_UM:.0f} um)")
    header = "".join(f"{re.sub('^sg13g2_', '', master):>10s}" for master in columns)
    print(f"{'unit':16s}{'islands':>8s}{header}")
    by_region = collections.defaultdict(collections.Counter)
    island_count = collections.Counter(region_of.values())
    for island in island_names:
        for name in islands[island]:
            if name not in clock_buffers:
                by_region[region_of[island]][components[name][0]] += 1
    for region in sorted(by_region, key=lambda item: -island_count[item]):
        row = "".join(f"{by_region[region][master]:10d}" for master in columns)
        print(f"{region:16s}{island_count[region]:8d}{row}")

    # Clock connections: each spare flop takes a free sink on a tree net with
    # no gate above it and no macro on it, nearest first, within the reach
    failures = []
    ring_islands = 0
    room = {}
    for port in ("clk", "ring_clk"):
        if port not in ports:
            fail(f"no port {port}")
        tree = ungated_nets(ports[port], components, nets, outputs)
        room[port] = {net: FANOUT - loads for net, (loads, registers, macro) in tree.items()
                      if loads < FANOUT and not macro and net != ports[port] and (registers > 0 or loads == 0)}
    print(f"\nclock connections of each island's flops within {args.reach:.0f} um (net, loads before, distance)")
    used = collections.Counter()
    for island in island_names:
        flops = sorted(name for name in islands[island] if FLOP.fullmatch(components[name][0]))
        if not flops:
            failures.append(f"island {island} has no flop")
            continue
        ring_islands += any("_flop_ring_" in name for name in flops)
        found = []
        for flop in flops:
            port = "ring_clk" if "_flop_ring_" in flop else "clk"
            x, y = centre(flop)
            best = (math.inf, None)
            for net, free in room[port].items():
                if free <= used[net]:
                    continue
                points = [centre(inst) for inst, _ in nets[net] if inst in components]
                distance = min(abs(px - x) + abs(py - y) for px, py in points)
                if distance < best[0]:
                    best = (distance, net)
            if best[1] is None or best[0] > args.reach:
                failures.append(f"{flop} has no free {port} sink within {args.reach:.0f} um")
                found.append(f"{port}: none")
                continue
            used[best[1]] += 1
            loads = FANOUT - room[port][best[1]]
            found.append(f"{port}: {best[1]} ({loads}, {best[0]:.0f} um)")
        print(f"  {island:8s} {region_of[island]:16s} {'; '.join(found)}")
    open_buffers = sum(1 for port in room for net in room[port] if room[port][net] == FANOUT and used[net])
    print(f"{len(used)} tree nets serve the spare flops, {open_buffers} of them leaf buffers with open outputs")
    if ring_islands < args.ring_islands:
        failures.append(f"{ring_islands} islands hold a ring_clk flop, {args.ring_islands} needed")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(f"spare_map: {len(failures)} faults")
    print(f"spare_map: PASS {len(islands)} islands, {ring_islands} with a ring_clk flop, every spare flop within "
          f"{args.reach:.0f} um of a free clock sink")


if __name__ == "__main__":
    main()
