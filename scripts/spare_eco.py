#!/usr/bin/env python3
"""Maps an ECO's cones onto a layout's spare cells, by connections alone."""

import argparse
import collections
import json
import math
import os
import re
import sys

FANOUT = 8
ECO_LAYERS = {"Metal1", "Metal2", "Metal3"}
CLOCK_REACH = 150.0
# The specification's 0.8 ns transition limit at the slow corner with the
# end-of-life derate (floorplan document, Spare cells), and the wire load
# per um that gives the sg13g2_o21ai_1 its 274 um there
TRANSITION_LIMIT = 0.75
INPUT_TRANSITION = 0.2
WIRE_PF_PER_UM = 0.047 / 274.0
# Share of that load taken, for a route that the estimate cannot see
REACH_SHARE = 0.8
# Extra distance (um) at which a sg13g2_buf_8 serves as a repeater before a
# sg13g2_buf_2, since it draws more power
BIG_BUFFER_UM = 40.0
# Slew (ns) that a start net may reach by estimate before its new loads take
# a repeater: the specification's 0.8 ns less 10%. Sign-off's slow corner
# takes 1.12 times the extracted load, and read 0.827 ns where the layout
# session's extraction read 0.781 ns on the same net.
SLEW_TARGET = 0.8 * 0.9
# A new branch of a start net runs longer than the straight distance once the
# net is routed again round the held wires (0.76 ns read where 0.72 was
# estimated with the straight distance)
DETOUR = 1.5
# Weight of a slow start net's new connection in the choice of spares, at the
# slew target
PULL = 8.0
# Extra distance (um) at which two inverters serve as a repeater before a
# buffer: they take two cells and their own wire
INVERTER_PAIR_UM = 60.0
# A repeater is sought nearer the net it takes loads from than the loads,
# since the buffer drives far better than the net's own driver
NET_SIDE = 2.0
START_SIDE = 4.0

SPARE_TYPES = {
    "sg13g2_inv_1": "inv1", "sg13g2_inv_4": "inv4", "sg13g2_buf_2": "buf2", "sg13g2_buf_8": "buf8",
    "sg13g2_nand2_1": "nand2", "sg13g2_nor2_1": "nor2", "sg13g2_a21oi_1": "aoi21", "sg13g2_o21ai_1": "oai21",
    "sg13g2_mux2_1": "mux2", "sg13g2_xor2_1": "xor2",
}
# Cone cells that the spares lack, as spare types: each part is a master and
# its pins, with "in:PIN" for an input of the cell, "out" for its output and
# "mid" for the net between the parts
DECOMPOSE = {
    "sg13g2_inv_2": [("sg13g2_inv_4", {"A": "in:A", "Y": "out"})],
    "sg13g2_buf_1": [("sg13g2_buf_2", {"A": "in:A", "X": "out"})],
    "sg13g2_buf_4": [("sg13g2_buf_8", {"A": "in:A", "X": "out"})],
    "sg13g2_and2_1": [("sg13g2_nand2_1", {"A": "in:A", "B": "in:B", "Y": "mid"}), ("sg13g2_inv_1", {"A": "mid", "Y": "out"})],
    "sg13g2_or2_1": [("sg13g2_nor2_1", {"A": "in:A", "B": "in:B", "Y": "mid"}), ("sg13g2_inv_1", {"A": "mid", "Y": "out"})],
    "sg13g2_xnor2_1": [("sg13g2_xor2_1", {"A": "in:A", "B": "in:B", "X": "mid"}), ("sg13g2_inv_1", {"A": "mid", "Y": "out"})],
}
OUTPUT_PINS = {"Y", "X", "Q", "L_HI", "L_LO", "GCLK", "A_DOUT", "B_DOUT"}
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+")
REPEATER = re.compile(r"sg13g2_(buf|inv|dlygate)\w*")
INVERTING = re.compile(r"sg13g2_inv\w*")


def fail(message):
    sys.exit(f"spare_eco: FAIL {message}")


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Components with their places (um), nets with their pins, and the net of each port."""
    components, nets, ports, layers = {}, {}, {}, {}
    section, net, pins, in_pins = None, None, [], False
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    dbu = float(words[3])
                elif words[0] in ("COMPONENTS", "NETS", "PINS"):
                    section = words[0]
                continue
            if words[:2] == ["END", section]:
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                at = words.index("(")
                components[unescape(words[1])] = (words[2], float(words[at + 1]) / dbu, float(words[at + 2]) / dbu)
            elif section == "PINS" and words[0] == "-" and "NET" in words:
                ports[unescape(words[1])] = unescape(words[words.index("NET") + 1])
            elif section == "NETS":
                if words[0] == "-":
                    net, pins, in_pins = unescape(words[1]), [], True
                    words = words[2:]
                if in_pins:
                    text = " ".join(words)
                    if "+" in words:
                        in_pins = False
                        text = text.split(" +")[0]
                    for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text):
                        pins.append(("PIN", unescape(pin)) if inst == "PIN" else (unescape(inst), pin))
                elif net is not None:
                    layers.setdefault(net, set()).update(word for word in words if word.startswith(("Metal", "TopMetal")))
                if words and words[-1] == ";":
                    nets[net] = pins
                    net, in_pins = None, False
    return components, nets, ports, layers


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_reach(path, masters):
    """Largest load (pF) each master drives within the transition limit."""
    text = open(path).read()
    reach = {}
    for master in masters:
        found = re.search(r"cell\s*\(\s*\"?%s\"?\s*\)" % re.escape(master), text)
        if not found:
            fail(f"no cell {master} in {path}")
        depth, end = 0, found.end()
        for end in range(found.end(), len(text)):
            if text[end] == "{":
                depth += 1
            elif text[end] == "}":
                depth -= 1
                if depth == 0:
                    break
        body = text[found.end():end]
        best = math.inf
        for table in re.finditer(r"(rise|fall)_transition\s*\([^)]*\)\s*\{(.*?)\}", body, re.S):
            content = table.group(2)
            index_1 = [float(v) for v in re.search(r"index_1\s*\(\s*\"([^\"]*)\"", content).group(1).split(",")]
            index_2 = [float(v) for v in re.search(r"index_2\s*\(\s*\"([^\"]*)\"", content).group(1).split(",")]
            rows = re.search(r"values\s*\((.*)\)\s*;", content, re.S).group(1)
            rows = [[float(v) for v in row.split(",")] for row in re.findall(r"\"([^\"]*)\"", rows)]
            row = next(i for i in range(len(index_1) - 1) if index_1[i + 1] >= INPUT_TRANSITION)
            share = (INPUT_TRANSITION - index_1[row]) / (index_1[row + 1] - index_1[row])
            curve = [rows[row][k] + share * (rows[row + 1][k] - rows[row][k]) for k in range(len(index_2))]
            for k in range(len(index_2) - 1):
                if curve[k + 1] >= TRANSITION_LIMIT:
                    load = index_2[k] + (TRANSITION_LIMIT - curve[k]) * (index_2[k + 1] - index_2[k]) / (curve[k + 1] - curve[k])
                    best = min(best, load)
                    break
            else:
                best = min(best, index_2[-1])
        reach[master] = best
    return reach


def read_tables(path, masters):
    """Each master's output transition tables: input slews, loads (pF) and values."""
    text = open(path).read()
    tables = {}
    for master in masters:
        found = re.search(r"cell\s*\(\s*\"?%s\"?\s*\)" % re.escape(master), text)
        if not found:
            continue
        depth, end = 0, found.end()
        for end in range(found.end(), len(text)):
            if text[end] == "{":
                depth += 1
            elif text[end] == "}":
                depth -= 1
                if depth == 0:
                    break
        tables[master] = []
        for table in re.finditer(r"(rise|fall)_transition\s*\([^)]*\)\s*\{(.*?)\}", text[found.end():end], re.S):
            content = table.group(2)
            index_1 = [float(v) for v in re.search(r"index_1\s*\(\s*\"([^\"]*)\"", content).group(1).split(",")]
            index_2 = [float(v) for v in re.search(r"index_2\s*\(\s*\"([^\"]*)\"", content).group(1).split(",")]
            rows = re.search(r"values\s*\((.*)\)\s*;", content, re.S).group(1)
            rows = [[float(v) for v in row.split(",")] for row in re.findall(r"\"([^\"]*)\"", rows)]
            tables[master].append((index_1, index_2, rows))
    return tables


def table_slew(tables, master, load):
    """Worst output transition of a master at the load, for a 0.2 ns input."""
    worst = 0.0
    for index_1, index_2, rows in tables.get(master, []):
        row = next(i for i in range(len(index_1) - 1) if index_1[i + 1] >= INPUT_TRANSITION)
        share = (INPUT_TRANSITION - index_1[row]) / (index_1[row + 1] - index_1[row])
        curve = [rows[row][k] + share * (rows[row + 1][k] - rows[row][k]) for k in range(len(index_2))]
        k = next((k for k in range(len(index_2) - 1) if index_2[k + 1] >= load), len(index_2) - 2)
        value = curve[k] + (load - index_2[k]) * (curve[k + 1] - curve[k]) / (index_2[k + 1] - index_2[k])
        worst = max(worst, value)
    return worst


def read_pin_caps(path, masters):
    text = open(path).read()
    caps = {}
    for master in masters:
        found = re.search(r"cell\s*\(\s*\"?%s\"?\s*\)(.*?)\n  \}" % re.escape(master), text, re.S)
        body = found.group(1) if found else ""
        for pin, block in re.findall(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n    \}", body, re.S):
            value = re.search(r"\n\s*capacitance\s*:\s*([0-9.]+)", block)
            if value:
                caps[(master, pin)] = float(value.group(1))
    return caps


class Layout:
    def __init__(self, path, lefs):
        self.components, self.nets, self.ports, self.layers = read_def(path)
        self.sizes = read_lef_sizes(lefs)
        self.pin_net = {}
        self.inst_pins = collections.defaultdict(dict)
        for net, pins in self.nets.items():
            for inst, pin in pins:
                if inst != "PIN":
                    self.pin_net[(inst, pin)] = net
                    self.inst_pins[inst][pin] = net

    def centre(self, name):
        master, x, y = self.components[name]
        width, height = self.sizes.get(master, (0.0, 0.0))
        return x + width / 2, y + height / 2

    def is_output(self, inst, pin):
        return pin in OUTPUT_PINS

    def driver(self, net):
        port = None
        for inst, pin in self.nets.get(net, []):
            if inst == "PIN":
                port = ("PIN", pin)
            elif self.is_output(inst, pin):
                return (inst, pin)
        return port

    def loads(self, net):
        return [(inst, pin) for inst, pin in self.nets.get(net, []) if inst != "PIN" and not self.is_output(inst, pin)]


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="start layout")
    parser.add_argument("--edit", required=True, help="the ECO's cones as JSON (scripts/eco_cones.py --json)")
    parser.add_argument("--liberty", required=True, help="slow corner Liberty of the cells")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--prefix", default="eco22_")
    parser.add_argument("--out", required=True, help="connections for the layout session, as Tcl")
    parser.add_argument("--report", required=True, help="spares used and changed pins, as text")
    parser.add_argument("--start-nets", required=True,
                        help="each start net's driver slew (ns) and load (pF) at the slow corner")
    parser.add_argument("--repeat", nargs="*", default=[], help="start nets whose new loads take a repeater")
    parser.add_argument("--scan-delay", nargs="*", default=[], metavar="CLOCK",
                        help="a new flop on one of these clocks feeds the next flop of its chain through a spare "
                             "buffer, for hold")
    args = parser.parse_args()

    for path in [args.layout, args.edit, args.liberty] + args.lef:
        if not os.path.exists(path):
            fail(f"missing input {path}")
    layout = Layout(args.layout, args.lef)
    masters = sorted({master for master, _, _ in layout.components.values() if master.startswith("sg13g2_")})
    caps = read_pin_caps(args.liberty, masters)
    tables = read_tables(args.liberty, masters)
    start_nets = {}
    for line in open(args.start_nets):
        words = line.split()
        if len(words) == 3:
            start_nets[unescape(words[0])] = (float(words[1]), float(words[2]))
    if not start_nets:
        fail(f"{args.start_nets} lists no net")
    edit = json.load(open(args.edit))
    comps = layout.components

    # Spares: free logic by type, flops by clock, ties, and each island's place
    free = collections.defaultdict(list)
    islands = collections.defaultdict(list)
    for name, (master, _, _) in comps.items():
        found = re.match(r"spare_([^_]+)_(.+)$", name)
        if not found:
            continue
        islands[found.group(1)].append(name)
        kind = found.group(2)
        if "_clock_" in name or kind.startswith("tie"):
            continue
        output = next((net for pin, net in layout.inst_pins[name].items() if layout.is_output(name, pin)), None)
        if output is not None and layout.loads(output):
            continue
        # A spare whose tie net has wires above the ECO's layers would have
        # that net routed again when its input leaves it
        if any(layout.layers.get(net, set()) - ECO_LAYERS for pin, net in layout.inst_pins[name].items()
               if not layout.is_output(name, pin)):
            continue
        if kind.startswith("flop_"):
            free["flop_ring" if kind.startswith("flop_ring") else "flop_clk"].append(name)
        else:
            free[master].append(name)
    if not islands:
        fail(f"no spare cells in {args.layout}")

    def island_of(name):
        return name.split("_")[1]

    # Cells to place: each cone cell as spare types, then the new registers
    parts = []
    for cell in edit["cells"]:
        master, pins = cell["master"], cell["pins"]
        if master in ("sg13g2_tiehi", "sg13g2_tielo"):
            parts.append({"name": cell["name"], "tie": "high" if master == "sg13g2_tiehi" else "low", "pins": pins,
                          "origin": cell["origin"]})
            continue
        if master in SPARE_TYPES:
            parts.append({"name": cell["name"], "master": master, "pins": pins, "origin": cell["origin"]})
            continue
        if master not in DECOMPOSE:
            fail(f"cone cell {cell['name']} is a {master}, which no spare type or decomposition covers")
        middle = {"new": f"{cell['name']}_mid"}
        outputs = [pin for pin in pins if pin in OUTPUT_PINS]
        for index, (part_master, part_pins) in enumerate(DECOMPOSE[master]):
            mapped = {}
            for pin, role in part_pins.items():
                if role.startswith("in:"):
                    mapped[pin] = pins[role[3:]]
                elif role == "out":
                    mapped[pin] = pins[outputs[0]]
                else:
                    mapped[pin] = middle
            parts.append({"name": f"{cell['name']}_{index}", "master": part_master, "pins": mapped,
                          "origin": cell["origin"]})
    registers = []
    for register in edit["registers"]:
        clock = register["clock"]
        if clock not in ("clk", "ring_clk"):
            fail(f"new register {register['name']} has clock {clock}, which no spare flop serves")
        registers.append({"name": register["name"], "kind": "flop_clk" if clock == "clk" else "flop_ring",
                          "clock": clock, "pins": register["pins"], "origin": register["name"]})

    # Where each start net and changed pin lies
    moved_pins = [(item["inst"], item["pin"], item["net"]) for item in edit["rewire"]]
    for inst, pin, _ in moved_pins:
        if inst not in comps:
            fail(f"changed pin {inst}/{pin} is not in {args.layout}")

    def net_points(net):
        return [layout.centre(inst) for inst, _ in layout.nets.get(net, []) if inst != "PIN" and inst in comps]

    new_users = collections.defaultdict(list)
    for part in parts + registers:
        for pin, ref in part["pins"].items():
            if "new" in ref:
                new_users[ref["new"]].append(part)
    new_start_loads = collections.defaultdict(list)
    for inst, pin, ref in moved_pins:
        if "new" in ref:
            new_start_loads[ref["new"]].append(layout.centre(inst))

    # Places: each part at the mean of what it connects to, repeated so that
    # parts fed only by parts settle between their neighbours
    place = {}
    fixed = {}

    def anchors(part):
        points = []
        for pin, ref in part["pins"].items():
            if "db" in ref:
                for name in ref["db"][:1]:
                    points.extend(net_points(name)[:8])
            elif "new" in ref:
                points.extend(new_start_loads.get(ref["new"], []))
                for other in new_users[ref["new"]]:
                    if other is not part and other["name"] in place:
                        points.append(fixed.get(other["name"], place[other["name"]]))
        return points

    movable = [part for part in parts if "tie" not in part] + registers
    for part in movable:
        points = anchors(part)
        place[part["name"]] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)) \
            if points else None
    default = [p for p in place.values() if p]
    if not default:
        fail("no cone cell touches the start layout")
    centre = (sum(p[0] for p in default) / len(default), sum(p[1] for p in default) / len(default))
    for name in place:
        place[name] = place[name] or centre

    def relax():
        for _ in range(30):
            for part in movable:
                if part["name"] in fixed:
                    continue
                points = anchors(part)
                if points:
                    place[part["name"]] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    # Registers first, then the scarcer types, each to the nearest free spare
    relax()
    assigned = {}
    scarcity = collections.Counter()
    for part in movable:
        scarcity[part.get("master", part.get("kind"))] += 1
    order = registers + sorted((part for part in parts if "tie" not in part),
                               key=lambda part: (len(free[part["master"]]) - scarcity[part["master"]], part["name"]))
    for part in order:
        kind = part.get("kind", part.get("master"))
        target = place[part["name"]]
        if not free[kind]:
            fail(f"no free spare of type {kind} for {part['name']}")
        best = min(free[kind], key=lambda name: (distance(layout.centre(name), target), name))
        free[kind].remove(best)
        assigned[part["name"]] = best
        fixed[part["name"]] = layout.centre(best)
        place[part["name"]] = fixed[part["name"]]
        relax()

    # Swaps and moves to free spares of the same type while they shorten the
    # new connections: the greedy order can leave a cell far from its loads
    # once the nearer spares are taken
    point_cache = {}

    def start_points(name):
        if name not in point_cache:
            point_cache[name] = net_points(name)
        return point_cache[name]

    # A start net whose slew is already high pulls its new load harder, since
    # every micron of the branch spends its little room
    def pull(name):
        slew = start_nets.get(name, (0.0, 0.0))[0]
        return max(1.0, PULL * (slew / SLEW_TARGET) ** 2)

    def total(assign):
        cost = 0.0
        for net, users in new_users.items():
            points = [assign.get(user["name"], place.get(user["name"])) for user in users if user["name"] in place]
            points += new_start_loads.get(net, [])
            if len(points) > 1:
                xs = [p[0] for p in points]
                ys = [p[1] for p in points]
                cost += max(xs) - min(xs) + max(ys) - min(ys)
        for part in movable:
            for pin, ref in part["pins"].items():
                if "db" in ref:
                    points = start_points(ref["db"][0])
                    if points:
                        cost += pull(ref["db"][0]) * min(distance(assign[part["name"]], p) for p in points)
        return cost

    positions = {name: layout.centre(spare) for name, spare in assigned.items()}
    best_cost = total(positions)
    for _ in range(6):
        better = False
        for part in movable:
            if "kind" in part:
                continue
            name = part["name"]
            kind = part["master"]
            here = positions[name]
            others = [other for other in movable if other.get("master") == kind and other["name"] != name]
            options = [("free", spare) for spare in sorted(free[kind], key=lambda spare: distance(layout.centre(spare), here))[:30]]
            options += [("swap", other["name"]) for other in others]
            for how, what in options:
                trial = dict(positions)
                if how == "free":
                    trial[name] = layout.centre(what)
                else:
                    trial[name], trial[what] = positions[what], positions[name]
                cost = total(trial)
                if cost < best_cost - 0.5:
                    if how == "free":
                        free[kind].append(assigned[name])
                        free[kind].remove(what)
                        assigned[name] = what
                    else:
                        assigned[name], assigned[what] = assigned[what], assigned[name]
                    positions = trial
                    best_cost = cost
                    better = True
                    here = positions[name]
        if not better:
            break
    for name, spare in assigned.items():
        place[name] = layout.centre(spare)
    print(f"spare_eco: new connections {best_cost:.0f} um by half-perimeter after swaps")

    # Connections, and the loads each start net gains
    connections = []
    gained = collections.Counter()
    new_nets = set()

    def room(net):
        return FANOUT - len(layout.loads(net)) - gained[net]

    def pick(ref, point, label):
        names = [name for name in ref["db"] if name in layout.nets]
        if not names:
            fail(f"no start net of {ref['db'][:3]} for {label}")

        # A net with wires above the ECO's layers would lose them when it is
        # routed again, so it is taken only where no other carries the value
        # A net whose slew the new load would take past the target comes
        # after one that has room for it
        def score(name):
            points = net_points(name)
            near = min((distance(p, point) for p in points), default=1e9)
            high = bool(layout.layers.get(name, set()) - ECO_LAYERS)
            driver = layout.driver(name)
            tight = False
            if name in start_nets and driver and driver[0] != "PIN":
                slew, load = start_nets[name]
                master = comps[driver[0]][0]
                tight = slew + table_slew(tables, master, load + near * WIRE_PF_PER_UM * DETOUR) - \
                    table_slew(tables, master, load) > SLEW_TARGET
            return (room(name) <= 0, high, tight, near, name)

        best = min(names, key=score)
        return best

    def connect(inst, pin, net):
        connections.append((inst, pin, net))
        if not layout.is_output(inst, pin):
            gained[net] += 1

    # The new nets of tie cells are the islands' own ties
    tie_nets = {}
    for part in parts:
        if "tie" in part:
            for pin, ref in part["pins"].items():
                tie_nets[ref["new"]] = part["tie"]

    def island_tie(spare, kind):
        island = island_of(spare)
        for name in sorted(islands[island]):
            if re.match(rf"spare_{island}_tie{kind}\d+$", name):
                net = next(iter(layout.inst_pins[name].values()))
                if room(net) > 0:
                    return net
        fail(f"island {island} has no tie{kind} net with room")

    usage = []
    for part in movable:
        spare = assigned[part["name"]]
        master = comps[spare][0]
        for pin, ref in sorted(part["pins"].items()):
            if "clock" in ref:
                continue
            if "new" in ref and ref["new"] in tie_nets:
                current = layout.inst_pins[spare].get(pin)
                driver = layout.driver(current) if current else None
                if driver and re.fullmatch(rf"spare_{island_of(spare)}_tie{tie_nets[ref['new']]}\d+", driver[0]):
                    continue
                connect(spare, pin, island_tie(spare, tie_nets[ref["new"]]))
                continue
            if "new" in ref:
                net = args.prefix + ref["new"][len(args.prefix):] if ref["new"].startswith(args.prefix) else ref["new"]
                new_nets.add(net)
                connect(spare, pin, net)
                continue
            net = pick(ref, layout.centre(spare), f"{spare}/{pin}")
            connect(spare, pin, net)
        usage.append({"spare": spare, "master": master, "island": island_of(spare), "for": part["name"],
                      "origin": part["origin"]})

    for inst, pin, ref in moved_pins:
        if "new" in ref:
            new_nets.add(ref["new"])
            connect(inst, pin, ref["new"])
        else:
            connect(inst, pin, pick(ref, layout.centre(inst), f"{inst}/{pin}"))

    # New registers: clock room, scan chain and scan enable
    def tree_nets(port):
        """Nets below a clock port through buffers and inverters only: loads, registers, macro."""
        result = {}
        pending = [layout.ports[port]]
        while pending:
            net = pending.pop()
            if net in result:
                continue
            loads, flops, macro = 0, 0, False
            for inst, pin in layout.loads(net):
                loads += 1
                master = comps[inst][0]
                if master.startswith("RM_IHPSG13") or "_macro_" in inst:
                    macro = True
                if REPEATER.fullmatch(master):
                    pending.extend(n for p, n in layout.inst_pins[inst].items() if layout.is_output(inst, p))
                elif "lgcp" not in master:
                    flops += 1
            result[net] = (loads, flops, macro)
        return result

    def chains():
        """Scan chains from each scan output back to its scan input: flops in shift order."""
        result = {}
        for port, net in layout.ports.items():
            found = re.fullmatch(r"scan_out\[(\d+)\]", port) or (port == "scan_out" and re.match("()", ""))
            if not found:
                continue
            order = []
            for _ in range(100000):
                driver = layout.driver(net)
                if driver is None:
                    fail(f"scan chain {port} breaks at net {net}")
                inst, pin = driver
                if inst == "PIN":
                    break
                master = comps[inst][0]
                if SCAN_FLOP.fullmatch(master):
                    order.append(inst)
                    net = layout.inst_pins[inst]["SCD"]
                elif REPEATER.fullmatch(master):
                    net = layout.inst_pins[inst]["A"]
                else:
                    fail(f"scan chain {port} passes {inst} ({master})")
            result[int(found.group(1)) if found.group(1) else 0] = list(reversed(order))
        return result

    def clock_port(inst):
        net = layout.inst_pins[inst].get("CLK")
        for _ in range(64):
            driver = layout.driver(net)
            if driver is None:
                return None
            if driver[0] == "PIN":
                return driver[1]
            source = driver[0]
            master = comps[source][0]
            net = layout.inst_pins[source].get("CLK" if "lgcp" in master else "A")
        return None

    scan_enable = {}
    if "scan_en" in layout.ports:
        pending = [(layout.ports["scan_en"], False)]
        while pending:
            net, inverted = pending.pop()
            if net in scan_enable:
                continue
            scan_enable[net] = inverted
            for inst, pin in layout.loads(net):
                master = comps[inst][0]
                if REPEATER.fullmatch(master):
                    pending.extend((n, inverted ^ bool(INVERTING.fullmatch(master)))
                                   for p, n in layout.inst_pins[inst].items() if layout.is_output(inst, p))
    scan_chains = chains() if registers else {}
    chain_clock = {index: collections.Counter(clock_port(flop) for flop in flops).most_common(1)[0][0]
                   for index, flops in scan_chains.items() if flops}
    clock_trees = {port: tree_nets(port) for port in ("clk", "ring_clk") if port in layout.ports}
    clock_nets = {net for tree in clock_trees.values() for net in tree}
    stitched = []
    for register in registers:
        spare = assigned[register["name"]]
        point = layout.centre(spare)

        # Clock room: a free sink on an ungated leaf, or an open leaf buffer
        best = None
        for net, (loads, flops, macro) in clock_trees[register["clock"]].items():
            if macro or net == layout.ports[register["clock"]] or loads + gained[net] >= FANOUT:
                continue
            if flops == 0 and loads > 0:
                continue
            near = min((distance(p, point) for p in net_points(net) if p), default=1e9)
            if best is None or near < best[0]:
                best = (near, net)
        if best is None or best[0] > CLOCK_REACH:
            fail(f"{spare} has no free {register['clock']} sink within {CLOCK_REACH:.0f} um")
        connect(spare, "CLK", best[1])
        register["clock_net"], register["clock_distance"] = best[1], best[0]

        # Scan: between two neighbouring flops of a chain of its own clock,
        # the pair whose later flop lies nearest
        best = None
        for index, flops in scan_chains.items():
            if chain_clock.get(index) != register["clock"]:
                continue
            for position in range(1, len(flops)):
                if layout.layers.get(layout.inst_pins[flops[position]]["SCD"], set()) - ECO_LAYERS:
                    continue
                near = distance(layout.centre(flops[position]), point) + distance(layout.centre(flops[position - 1]), point)
                if best is None or near < best[0]:
                    best = (near, index, position)
        if best is None:
            fail(f"no scan chain on {register['clock']} for {spare}")
        _, index, position = best
        later = scan_chains[index][position]
        earlier = scan_chains[index][position - 1]
        shift_in = layout.inst_pins[later]["SCD"]
        output = next(ref["new"] for pin, ref in register["pins"].items() if pin == "Q")
        connect(spare, "SCD", shift_in)
        connect(later, "SCD", output)
        gained[shift_in] -= 1
        stitched.append({"spare": spare, "chain": index, "after": earlier, "before": later,
                         "length": len(scan_chains[index]) + 1})

        # Scan enable from a tree net of the right polarity with room
        enable = min((net for net, inverted in scan_enable.items() if not inverted and room(net) > 0
                      and net_points(net)),
                     key=lambda net: min(distance(p, point) for p in net_points(net)), default=None)
        if enable is None:
            fail(f"no scan_en tree net with room for {spare}")
        connect(spare, "SCE", enable)

    # Repeaters: a spare buffer, or an island's small and large inverter in a
    # row where the buffers near the way are taken
    def take_repeater(cost):
        options = [(cost(layout.centre(name)) + (BIG_BUFFER_UM if kind == "sg13g2_buf_8" else 0.0), [name])
                   for kind in ("sg13g2_buf_2", "sg13g2_buf_8") for name in free[kind]]
        for name in free["sg13g2_inv_4"]:
            partner = next((small for small in sorted(free["sg13g2_inv_1"]) if island_of(small) == island_of(name)), None)
            if partner:
                options.append((cost(layout.centre(name)) + INVERTER_PAIR_UM, [partner, name]))
        if not options:
            return None
        _, cells = min(options)
        for cell in cells:
            free[comps[cell][0]].remove(cell)
        return cells

    def insert_repeater(cells, net, branch, purpose, origin):
        if len(cells) == 1:
            connections.extend([(cells[0], "A", net), (cells[0], "X", branch)])
        else:
            inverted = f"{branch}_inverted"
            connections.extend([(cells[0], "A", net), (cells[0], "Y", inverted),
                                (cells[1], "A", inverted), (cells[1], "Y", branch)])
            new_nets.add(inverted)
        new_nets.add(branch)
        repeaters.append((cells[-1], net, 1))
        for cell in cells:
            usage.append({"spare": cell, "master": comps[cell][0], "island": island_of(cell),
                          "for": purpose, "origin": origin})

    # Fanout limit: a net that the new loads take over it keeps its own loads
    # and one spare buffer, which drives the new loads
    repeaters = []
    counted = collections.Counter()
    for inst, pin, net in connections:
        if not layout.is_output(inst, pin):
            counted[net] += 1
    for net in sorted(counted):
        own = [load for load in layout.loads(net)
               if not any(inst == load[0] and pin == load[1] for inst, pin, _ in connections)]
        added = [index for index, (inst, pin, target) in enumerate(connections)
                 if target == net and not layout.is_output(inst, pin)]
        if len(own) + len(added) <= FANOUT:
            continue
        points = [layout.centre(connections[index][0]) for index in added]
        target = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        near = min(net_points(net), key=lambda p: distance(p, target))
        # The repeater nearest the way from the net to its new loads, weighted to the net's end
        cells = take_repeater(lambda point: NET_SIDE * distance(point, near) + distance(point, target))
        if cells is None:
            fail(f"no free spare repeater for {net}")
        buffer = cells[0]
        branch = f"{args.prefix}fanout_{len(repeaters)}"
        for index in added:
            inst, pin, _ = connections[index]
            connections[index] = (inst, pin, branch)
        # A net at the limit hands the buffer its loads that lie nearer the
        # buffer than the driver, as many as the buffer has room for, which
        # also shortens the net's own wire
        driver = layout.driver(net)
        origin = layout.centre(driver[0]) if driver and driver[0] != "PIN" else near
        handed = sorted(own, key=lambda load: distance(layout.centre(load[0]), layout.centre(buffer)))
        least = max(0, len(own) + 1 - FANOUT)
        handed = [load for index, load in enumerate(handed)
                  if index < least or (index < FANOUT - len(added) and
                                       distance(layout.centre(load[0]), layout.centre(buffer)) <
                                       distance(layout.centre(load[0]), origin))]
        if handed and layout.layers.get(net, set()) - ECO_LAYERS:
            fail(f"{net} is at the fanout limit and has wires above the ECO's layers, so no load can leave it")
        if len(handed) + len(added) > FANOUT:
            fail(f"{net} needs more than one repeater")
        for inst, pin in handed:
            connections.append((inst, pin, branch))
        insert_repeater(cells, net, branch, f"repeater on {net}", f"{len(added)} new loads of {net}")
        print(f"spare_eco: {' and '.join(cells)} drive the {len(added)} new loads of {net}, which has {len(own)} of its own")

    # Transition limit on a long connection, by estimate: the load of the
    # net's spanning tree against what its driver can take. A start net is
    # judged against its own load before the edit, which its layout met.
    all_masters = sorted({master for master, _, _ in comps.values() if master.startswith("sg13g2_")})
    reach = read_reach(args.liberty, [m for m in all_masters if m in SPARE_TYPES or REPEATER.fullmatch(m)
                                      or re.match(r"sg13g2_(nand|nor|a2|o2|and|or|xor|xnor|mux|sdf|df)", m)])

    def pins_of(net, edited):
        pins = {(inst, pin) for inst, pin in layout.nets.get(net, []) if inst != "PIN"}
        if edited:
            for inst, pin, target in connections:
                if target == net:
                    pins.add((inst, pin))
                elif (inst, pin) in pins:
                    pins.discard((inst, pin))
        return pins

    def estimate(net, edited=True):
        pins = pins_of(net, edited)
        drivers = [inst for inst, pin in pins if layout.is_output(inst, pin)]
        if not drivers:
            return None
        loads = [(inst, pin) for inst, pin in pins if not layout.is_output(inst, pin)]
        points = [layout.centre(drivers[0])] + [layout.centre(inst) for inst, _ in loads]
        tree, rest, length = [points[0]], points[1:], 0.0
        while rest:
            step, index = min((min(distance(p, q) for q in tree), i) for i, p in enumerate(rest))
            length += step
            tree.append(rest.pop(index))
        load = length * WIRE_PF_PER_UM + sum(caps.get((comps[inst][0], pin), 0.005) for inst, pin in loads)
        return length, load, REACH_SHARE * reach.get(comps[drivers[0]][0], 0.0), drivers[0], len(loads)

    # A start net's own route is unknown here, so only a net named by
    # --repeat (from the slews of an earlier run) gets a repeater for its new
    # loads; the layout session's timing judges the rest
    def too_long(net):
        now = estimate(net)
        if now is None:
            return None
        length, load, limit, driver, _ = now
        if net not in new_nets:
            if net in repaired:
                return None
            if net in args.repeat or predicted_slew(net) > SLEW_TARGET:
                return now
            return None
        return now if load > limit else None

    # A start net's slew after the edit, by its surveyed slew scaled with its
    # load: the new pins and the wire from the net to each of them
    def added_load(net):
        start_pins = {(inst, pin) for inst, pin in layout.nets.get(net, []) if inst != "PIN"}
        points = net_points(net)
        added = 0.0
        for inst, pin, target in connections:
            if target != net or layout.is_output(inst, pin) or (inst, pin) in start_pins:
                continue
            added += min((distance(layout.centre(inst), p) for p in points), default=0.0) * WIRE_PF_PER_UM * DETOUR
            added += caps.get((comps[inst][0], pin), 0.005)
        return added

    def predicted_slew(net):
        driver = layout.driver(net)
        if net not in start_nets or net in clock_nets or not driver or driver[0] == "PIN":
            return 0.0
        slew, load = start_nets[net]
        master = comps[driver[0]][0]
        return slew + table_slew(tables, master, load + added_load(net)) - table_slew(tables, master, load)

    repaired = set()
    unknown = [net for net in args.repeat if net not in layout.nets]
    if unknown:
        fail(f"nets to repeat that the layout lacks: {', '.join(unknown)}")
    failing = [net for net in sorted({target for _, _, target in connections}) if too_long(net)]
    for net in failing:
        length, load, limit, driver, _ = estimate(net)
        start_pins = {(inst, pin) for inst, pin in layout.nets.get(net, []) if inst != "PIN"}
        moving = [index for index, (inst, pin, target) in enumerate(connections)
                  if target == net and not layout.is_output(inst, pin)
                  and (net in new_nets or (inst, pin) not in start_pins)]
        if not moving:
            fail(f"{net} is over the transition limit by estimate with no new load to move")
        points = [layout.centre(connections[index][0]) for index in moving]
        middle = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        near = layout.centre(driver) if net in new_nets else min(net_points(net), key=lambda p: distance(p, middle))
        # The repeater nearest the way from the net to its new loads, weighted
        # to the net's end, and more so on a start net, whose own slew is spent
        side = NET_SIDE if net in new_nets else START_SIDE
        cells = take_repeater(lambda point: side * distance(point, near) + distance(point, middle))
        if cells is None:
            fail(f"no free spare repeater for {net}")
        branch = f"{args.prefix}repeat_{len(repeaters)}"
        for index in moving:
            inst, pin, _ = connections[index]
            connections[index] = (inst, pin, branch)
        insert_repeater(cells, net, branch, f"repeater on {net}", f"{len(moving)} loads of {net}, {length:.0f} um")
        repaired.add(net)
        print(f"spare_eco: {' and '.join(cells)} repeat {net} ({length:.0f} um, {load * 1000:.0f} fF against "
              f"{limit * 1000:.0f} fF) to {len(moving)} loads")
    over = [f"{net} ({predicted_slew(net):.2f} ns)" for net in sorted({t for _, _, t in connections})
            if net not in new_nets and predicted_slew(net) > SLEW_TARGET]
    if over:
        fail(f"start nets over {SLEW_TARGET:.2f} ns of slew by estimate after repeaters: " + ", ".join(over))
    # After the repeaters, a net fails only past its driver's whole reach
    failing = [f"{net} ({estimate(net)[0]:.0f} um, {estimate(net)[1] * 1000:.0f} fF)"
               for net in sorted({t for _, _, t in connections}) if net in new_nets and estimate(net)
               and estimate(net)[1] > estimate(net)[2] / REACH_SHARE]
    if failing:
        fail("over the transition limit by estimate after repeaters: " + ", ".join(failing))
    touched = {target for _, _, target in connections}
    over = sorted(net for net in touched if estimate(net) and estimate(net)[4] > FANOUT)
    if over:
        fail("over the fanout limit of 8 after the edits: " + ", ".join(over))

    # Hold: a new flop's scan output passes a spare buffer, the nearest free
    # one to the chain flop that it feeds
    for item in [f"{stitch['before']}/SCD" for stitch, register in zip(stitched, registers)
                 if register["clock"] in args.scan_delay]:
        inst, pin = item.rsplit("/", 1)
        index = next((index for index, (name, port, _) in enumerate(connections) if name == inst and port == pin), None)
        if index is None:
            fail(f"no new connection into {item} to delay")
        _, _, net = connections[index]
        cells = take_repeater(lambda point: distance(point, layout.centre(inst)))
        if cells is None:
            fail(f"no free spare repeater to delay {item}")
        delayed = f"{args.prefix}delay_{len(repeaters)}"
        connections[index] = (inst, pin, delayed)
        insert_repeater(cells, net, delayed, f"hold delay into {item}", net)
        print(f"spare_eco: {' and '.join(cells)} delay {net} into {item}")

    # Edit list for the layout session
    lines = ["# Generated by scripts/spare_eco.py from the cones and the start layout; do not edit",
             "set ::eco_connections {}"]
    for inst, pin, net in connections:
        lines.append(f"lappend ::eco_connections [list {{{inst}}} {pin} {{{net}}}]")
    lines.append("set ::eco_new_nets {" + " ".join(f"{{{net}}}" for net in sorted(new_nets)) + "}")
    lines.append("set ::eco_new_flops {" + " ".join(f"{{{assigned[r['name']]}}}" for r in registers) + "}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # Report: each spare used, its island, and how far it lies from the logic
    # it joined, the nearest other cell on its nets (start logic where it
    # has any, or else another spare)
    rows = []
    counts = collections.Counter()
    for item in usage:
        spare = item["spare"]
        point = layout.centre(spare)
        start_cells, spare_cells = [], []
        for net in {target for inst, _, target in connections if inst == spare}:
            for inst, _ in pins_of(net, True):
                if inst != spare:
                    (spare_cells if inst.startswith("spare_") else start_cells).append(layout.centre(inst))
        near = start_cells or spare_cells
        joined = min(distance(p, point) for p in near) if near else 0.0
        counts[item["master"]] += 1
        rows.append(f"spare {spare} {item['master']} island {item['island']} joins {joined:.0f} um "
                    f"{'start logic' if start_cells else 'spares only'} for {item['for']} ({item['origin']})")
    with open(args.report, "w") as report:
        report.write(f"spares used {len(usage)}\n")
        for master, count in sorted(counts.items()):
            report.write(f"type {master} {count}\n")
        for row in rows:
            report.write(row + "\n")
        for register in registers:
            spare = assigned[register["name"]]
            report.write(f"register {register['name']} spare {spare} clock {register['clock_net']} "
                         f"{register['clock_distance']:.0f} um\n")
        for item in stitched:
            report.write(f"scan {item['spare']} chain {item['chain']} between {item['after']} and {item['before']}, "
                         f"{item['length']} flops\n")
        changed = {net for _, _, net in connections} | {layout.pin_net[(inst, pin)] for inst, pin, _ in connections
                                                          if (inst, pin) in layout.pin_net}
        for net in sorted(changed):
            high = sorted(layout.layers.get(net, set()) - ECO_LAYERS)
            if high:
                report.write(f"high {net} keeps its wires on {' '.join(high)}, and a branch on the ECO's layers "
                             f"joins its new loads\n")
        for inst, pin, net in connections:
            report.write(f"connect {inst}/{pin} {net}\n")
    print(open(args.report).read().split("\nconnect ")[0].rstrip())
    print(f"spare_eco: {len(usage)} spares, {len(connections)} pin connections, {len(new_nets)} new nets, "
          f"{len(touched)} nets touched")


if __name__ == "__main__":
    main()
