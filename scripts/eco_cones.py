#!/usr/bin/env python3
"""Functional patch for an ECO: the changed registers' fan-in cones, as a Tcl edit list."""

import argparse
import random
import re
import sys
from collections import defaultdict

# Patterns in blocks, each with its own chance of a one, so that wide
# compares against zero or all ones are met too
BLOCK_BITS = 1024
BIASES = [(1, "and"), (1, "and"), (2, "and"), (2, "or"), (3, "and"), (3, "or"), (5, "and"), (5, "or")]
PATTERN_BITS = BLOCK_BITS * len(BIASES)
MACRO_OUTPUTS = re.compile(r"^[AB]_DOUT$")
STATEMENT = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|[\w\[\]\.$]+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[\w\[\]\.$']+|)\s*\)")
NET = re.compile(r"\\\S+|[\w\[\]\.$']+")


def unescape(name):
    return name[1:] if name.startswith("\\") else name


class Cell:
    def __init__(self):
        self.inputs = []
        self.outputs = {}
        self.sequential = False
        self.clock_gate = False


def read_liberty(path):
    cells = {}
    cell = None
    pin = None
    depth = 0
    cell_depth = None
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if found:
                cell = cells.setdefault(found.group(1), Cell())
                cell_depth = depth
            elif cell is not None:
                found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                found = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if found and pin:
                    if found.group(1) == "input":
                        cell.inputs.append(pin)
                    else:
                        cell.outputs.setdefault(pin, None)
                found = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if found and pin:
                    cell.outputs[pin] = found.group(1)
                if re.match(r"\s*(ff|latch|statetable)\s*\(", line):
                    cell.sequential = True
                if "clock_gating_integrated_cell" in line:
                    cell.clock_gate = True
            depth += line.count("{") - line.count("}")
            if cell is not None and cell_depth is not None and depth <= cell_depth:
                cell = None
                pin = None
                cell_depth = None
    return cells


def to_python(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return compile(expression, function, "eval")


class Instance:
    __slots__ = ("name", "master", "pins")

    def __init__(self, name, master, pins):
        self.name = name
        self.master = master
        self.pins = pins


def read_netlist(path):
    """Instances with their pins by bit, and the ports."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    ports = []
    instances = []
    for statement in text.split(";"):
        head = statement.strip()
        found = re.match(r"(input|output)\s+(\[(\d+):(\d+)\]\s*)?(.*)$", head, re.S)
        if found:
            for port in found.group(5).split(","):
                port = unescape(port.strip())
                if not port:
                    continue
                if found.group(2):
                    high, low = int(found.group(3)), int(found.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports.append((found.group(1), f"{port}[{bit}]"))
                else:
                    ports.append((found.group(1), port))
            continue
        found = STATEMENT.match(statement)
        if not found:
            continue
        master, name, body = found.group(1), unescape(found.group(2)), found.group(3)
        pins = {}
        for pin, expression in CONNECTION.findall(body):
            if expression.startswith("{"):
                nets = [unescape(net) for net in NET.findall(expression[1:-1])]
                for index, net in enumerate(reversed(nets)):
                    pins[f"{pin}[{index}]"] = net
            elif expression:
                pins[pin] = unescape(expression)
        instances.append(Instance(name, master, pins))
    return ports, instances


class Design:
    """A flat netlist, evaluated on random values of its boundary."""

    def __init__(self, path, cells, label):
        self.label = label
        self.ports, self.instances = read_netlist(path)
        self.cells = cells
        self.by_name = {inst.name: inst for inst in self.instances}
        self.driver = {}
        self.loads = defaultdict(list)
        self.port_nets = {}
        for direction, port in self.ports:
            self.port_nets[port] = direction
        for inst in self.instances:
            for pin, net in inst.pins.items():
                if self.is_output(inst, pin):
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))

    def is_macro(self, inst):
        return inst.master.startswith("RM_")

    def is_output(self, inst, pin):
        if self.is_macro(inst):
            return bool(MACRO_OUTPUTS.match(pin.split("[")[0]))
        cell = self.cells.get(inst.master)
        if cell is None:
            raise SystemExit(f"{self.label}: no Liberty cell {inst.master}")
        return pin in cell.outputs

    def is_register(self, inst):
        cell = self.cells.get(inst.master)
        return cell is not None and cell.sequential and not cell.clock_gate

    def is_clock_gate(self, inst):
        cell = self.cells.get(inst.master)
        return cell is not None and cell.clock_gate

    def boundary_key(self, net):
        """Name of the value that a net starts from, or None for logic."""
        if net in self.port_nets and self.port_nets[net] == "input":
            return "port:" + net
        if net not in self.driver:
            return "undriven:" + net
        inst, pin = self.driver[net]
        if self.is_macro(inst) or self.is_register(inst) or self.is_clock_gate(inst):
            return f"out:{inst.name}/{pin}"
        return None

    def support(self, net, limit, memo):
        """Boundary values that a net depends on, or None past the limit."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            key = self.boundary_key(current)
            if key is not None:
                memo[current] = frozenset([key])
                stack.pop()
                continue
            inst, _ = self.driver[current]
            sources = [inst.pins[pin] for pin in self.cells[inst.master].inputs if inst.pins.get(pin) is not None]
            waiting = [source for source in sources if source not in memo]
            if waiting:
                stack.extend(waiting)
                continue
            stack.pop()
            result = set()
            for source in sources:
                if memo[source] is None:
                    result = None
                    break
                result |= memo[source]
                if len(result) > limit:
                    result = None
                    break
            memo[current] = None if result is None else frozenset(result)
        return memo[net]

    def cone_value(self, net, values, mask, memo):
        """Value of a net over the given boundary values."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            key = self.boundary_key(current)
            if key is not None:
                memo[current] = values[key]
                stack.pop()
                continue
            inst, pin = self.driver[current]
            cell = self.cells[inst.master]
            waiting = [inst.pins[name] for name in cell.inputs
                       if inst.pins.get(name) is not None and inst.pins[name] not in memo]
            if waiting:
                stack.extend(waiting)
                continue
            stack.pop()
            function = cell.outputs[pin].strip()
            if function in ("0", "1"):
                memo[current] = mask if function == "1" else 0
                continue
            scope = {name: memo[inst.pins[name]] if inst.pins.get(name) is not None else 0 for name in cell.inputs}
            memo[current] = eval(to_python(function), {}, scope) & mask
        return memo[net]

    def evaluate(self, values_of, mask):
        self.value = {}
        order = []
        state = {}
        for net in list(self.driver) + [net for net in self.loads if net not in self.driver]:
            if net in state:
                continue
            stack = [(net, False)]
            while stack:
                current, expanded = stack.pop()
                if expanded:
                    state[current] = 2
                    order.append(current)
                    continue
                if current in state:
                    if state[current] == 1:
                        raise SystemExit(f"{self.label}: combinational loop at {current}")
                    continue
                state[current] = 1
                stack.append((current, True))
                if self.boundary_key(current) is None:
                    inst, _ = self.driver[current]
                    for pin in self.cells[inst.master].inputs:
                        source = inst.pins.get(pin)
                        if source is not None and state.get(source) != 2:
                            stack.append((source, False))
        for net in order:
            key = self.boundary_key(net)
            if key is not None:
                self.value[net] = values_of(key)
                continue
            inst, pin = self.driver[net]
            cell = self.cells[inst.master]
            function = cell.outputs[pin]
            if function is None:
                raise SystemExit(f"{self.label}: {inst.master}/{pin} has no function")
            if function.strip() in ("0", "1"):
                self.value[net] = mask if function.strip() == "1" else 0
                continue
            scope = {}
            for input_pin in cell.inputs:
                source = inst.pins.get(input_pin)
                scope[input_pin] = self.value[source] if source is not None else 0
            self.value[net] = eval(to_python(function), {}, scope) & mask


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="netlist of the start database")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--out", required=True, help="Tcl edit list")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--prefix", default="eco_",
                        help="name prefix of new cells and nets, one for each ECO on a layout")
    parser.add_argument("--prove-reuse", type=int, default=0, metavar="INPUTS",
                        help="reuse a start net only where every input combination, up to this many "
                             "inputs, gives both nets the same value; 0 trusts the random patterns")
    parser.add_argument("--max-changed", type=int, default=400,
                        help="more changed registers than this means the netlists do not belong together")
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    start = Design(args.start, cells, "start")
    patched = Design(args.patched, cells, "patched")
    mask = (1 << PATTERN_BITS) - 1
    rng = random.Random(args.seed)
    drawn = {}

    def biased(words, kind):
        value = rng.getrandbits(BLOCK_BITS)
        for _ in range(words - 1):
            other = rng.getrandbits(BLOCK_BITS)
            value = value & other if kind == "and" else value | other
        return value

    def values_of(key):
        if key not in drawn:
            value = 0
            for index, (words, kind) in enumerate(BIASES):
                value |= biased(words, kind) << (index * BLOCK_BITS)
            drawn[key] = value
        return drawn[key]

    start.evaluate(values_of, mask)
    patched.evaluate(values_of, mask)

    # Registers and gates by name, with the pins that carry their next state
    def state_pins(design, inst):
        if design.is_clock_gate(inst):
            return ["GATE"]
        if design.is_register(inst):
            return [pin for pin in ("D", "RESET_B", "SET_B") if pin in inst.pins]
        return []

    start_regs = {inst.name: inst for inst in start.instances
                  if start.is_register(inst) or start.is_clock_gate(inst)}
    changed = []
    added = []
    for inst in patched.instances:
        if not (patched.is_register(inst) or patched.is_clock_gate(inst)):
            continue
        old = start_regs.get(inst.name)
        if old is None:
            added.append(inst)
            continue
        for pin in state_pins(patched, inst):
            new_net = inst.pins.get(pin)
            old_net = old.pins.get(pin)
            if new_net is None or old_net is None:
                raise SystemExit(f"{inst.name}/{pin} is unconnected in one netlist")
            if patched.value[new_net] != start.value[old_net]:
                changed.append((inst, pin))
    patched_regs = {inst.name for inst in patched.instances
                    if patched.is_register(inst) or patched.is_clock_gate(inst)}
    removed = sorted(name for name in start_regs if name not in patched_regs)
    if removed:
        raise SystemExit(f"registers of the start netlist missing from the patched one: {removed[:10]}")
    for inst, pin in changed:
        print(f"eco: changed {inst.name}/{pin}")
    if len(changed) > args.max_changed:
        raise SystemExit(f"{len(changed)} register pins changed, more than {args.max_changed}")

    # Existing start nets by value, for reuse; constants and clocks are left out
    clock_nets = set()
    for design, nets in ((start, clock_nets),):
        for inst in design.instances:
            cell = design.cells.get(inst.master)
            if cell is not None and (cell.sequential or cell.clock_gate):
                for pin in ("CLK", "GATE_N"):
                    if pin in inst.pins:
                        nets.add(inst.pins[pin])
    by_value = defaultdict(list)
    for net, value in start.value.items():
        if value in (0, mask) or net in clock_nets:
            continue
        by_value[value].append(net)

    # Cones, cut where a start net already carries the value
    copies = {}
    new_nets = {}
    reused = {}

    # Random patterns can miss a rare input combination, so a start net that
    # agrees on them all is taken only once every combination of the two
    # nets' inputs has been tried
    start_support = {}
    patched_support = {}
    proofs = {"proved": 0, "refuted": 0, "too wide": 0}

    def exhaustive(keys):
        width = 1 << len(keys)
        values = {}
        for index, key in enumerate(sorted(keys)):
            period = 1 << (index + 1)
            value = ((1 << (period // 2)) - 1) << (period // 2)
            length = period
            while length < width:
                value |= value << length
                length *= 2
            values[key] = value & ((1 << width) - 1)
        return values, (1 << width) - 1

    def proven(net, candidates):
        if not args.prove_reuse:
            return candidates
        inputs = patched.support(net, args.prove_reuse, patched_support)
        kept = []
        for candidate in candidates:
            other = start.support(candidate, args.prove_reuse, start_support)
            if inputs is None or other is None or len(inputs | other) > args.prove_reuse:
                proofs["too wide"] += 1
                continue
            values, full = exhaustive(inputs | other)
            if patched.cone_value(net, values, full, {}) == start.cone_value(candidate, values, full, {}):
                proofs["proved"] += 1
                kept.append(candidate)
            else:
                proofs["refuted"] += 1
        return kept

    def need(net):
        if net in new_nets or net in reused:
            return
        value = patched.value[net]
        candidates = proven(net, by_value[value]) if value in by_value else []
        if candidates:
            reused[net] = candidates
            return
        key = patched.boundary_key(net)
        if key is not None:
            owner = key.split(":", 1)[1].split("/")[0]
            if key.startswith("out:") and owner in {inst.name for inst in added}:
                new_nets[net] = f"{args.prefix}net_{len(new_nets)}"
                return
            raise SystemExit(f"cone input {net} ({key}) has no net in the start netlist")
        inst, pin = patched.driver[net]
        new_nets[net] = f"{args.prefix}net_{len(new_nets)}"
        if inst.name in copies:
            return
        copies[inst.name] = inst
        for input_pin in cells[inst.master].inputs:
            source = inst.pins.get(input_pin)
            if source is not None:
                need(source)

    for inst, pin in changed:
        need(inst.pins[pin])
    for inst in added:
        for pin, net in inst.pins.items():
            if pin in ("D", "GATE", "RESET_B", "SET_B"):
                need(net)
            if patched.is_output(inst, pin):
                new_nets[net] = new_nets.get(net, f"{args.prefix}net_{len(new_nets)}")

    def net_ref(net):
        if net in new_nets:
            return "new " + new_nets[net]
        if net in reused:
            return "db {" + " ".join("{" + name + "}" for name in reused[net]) + "}"
        raise SystemExit(f"net {net} is neither copied nor reused")

    lines = ["# Generated by scripts/eco_cones.py from the start and patched netlists; do not edit"]
    lines.append(f"set ::eco(changed_pins) {len(changed)}")
    lines.append("set ::eco(cells) {}")
    for index, inst in enumerate(sorted(copies.values(), key=lambda inst: inst.name)):
        pins = []
        for pin, net in sorted(inst.pins.items()):
            pins.append("{" + pin + " {" + net_ref(net) + "}}")
        lines.append(f"lappend ::eco(cells) [list {args.prefix}cell_{index} {inst.master} {{{' '.join(pins)}}} {{{inst.name}}}]")
    lines.append("set ::eco(registers) {}")
    for inst in added:
        pins = []
        for pin, net in sorted(inst.pins.items()):
            if pin == "CLK":
                pins.append("{CLK clock}")
            elif pin in ("RESET_B", "SET_B") and net in reused:
                pins.append("{" + pin + " {" + net_ref(net) + "}}")
            else:
                pins.append("{" + pin + " {" + net_ref(net) + "}}")
        lines.append(f"lappend ::eco(registers) [list {{{inst.name}}} {inst.master} {{{' '.join(pins)}}}]")
    lines.append("set ::eco(rewire) {}")
    for inst, pin in changed:
        lines.append(f"lappend ::eco(rewire) [list {{{inst.name}}} {pin} {{{net_ref(inst.pins[pin])}}}]")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    print(f"eco: {len(changed)} register pins changed, {len(added)} registers added")
    for inst in added:
        print(f"eco: added {inst.name} ({inst.master})")
    print(f"eco: cone of {len(copies)} cells, {len(reused)} start nets reused")
    if args.prove_reuse:
        print(f"eco: reuse of start nets by every input combination: {proofs['proved']} proved, "
              f"{proofs['refuted']} refuted, {proofs['too wide']} over {args.prove_reuse} inputs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
