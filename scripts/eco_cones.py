#!/usr/bin/env python3
"""Functional patch for an ECO: the changed registers' fan-in cones, as a Tcl edit list."""

import argparse
import itertools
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

    def __init__(self, path, cells, label, leave_out=None):
        self.label = label
        self.ports, self.instances = read_netlist(path)
        if leave_out:
            self.instances = [inst for inst in self.instances if not inst.name.startswith(leave_out)]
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


def clock_source(design, inst):
    """The clock gate right above a register, through buffers, and the clock port at the top."""
    net = inst.pins.get("CLK")
    gate = None
    for _ in range(64):
        if net is None or net in design.port_nets:
            return gate, net
        if net not in design.driver:
            return gate, None
        driver, _ = design.driver[net]
        inputs = design.cells[driver.master].inputs
        if design.is_clock_gate(driver):
            gate = gate or driver
            net = driver.pins.get("CLK")
        elif len(inputs) == 1:
            net = driver.pins.get(inputs[0])
        else:
            return gate, None
    return gate, None


def patched_clock_port(design, inst):
    return clock_source(design, inst)[1]


def evaluate_cell(cell, inst, read, mask):
    scope = {pin: read(inst.pins[pin]) if inst.pins.get(pin) is not None else 0 for pin in cell.inputs}
    result = {}
    for pin, net in inst.pins.items():
        if pin not in cell.outputs:
            continue
        function = cell.outputs[pin].strip()
        if function in ("0", "1"):
            result[net] = mask if function == "1" else 0
        else:
            result[net] = eval(to_python(function), {}, scope) & mask
    return result


def exhaustive_values(keys):
    """Every combination of the keys' values, one bit position each."""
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


def rewire_first(start, patched, cells, changed, start_regs, added, by_value, mask, proven, need, reused, made, moved,
                 made_net, unproved, limit, clock_nets):
    """Settle changed pins with few or no new cells: first by moving inputs of start gates that only feed
    changed pins onto equal start nets, then by one AND-OR term of a new register's output. New registers
    behind a clock gate get a mux on the gate's enable, so that they can run on the free clock."""
    targets = {}
    for inst, pin in changed:
        old = start_regs[inst.name]
        targets[(old.name, pin)] = (old.pins[pin], patched.value[inst.pins[pin]])

    # Start gates whose every load lies on the way to a changed pin
    cone = {}
    pending = [net for net, _ in targets.values()]
    while pending:
        net = pending.pop()
        if start.boundary_key(net) is not None:
            continue
        inst, _ = start.driver[net]
        if inst.name in cone:
            continue
        cone[inst.name] = inst
        pending.extend(inst.pins[pin] for pin in cells[inst.master].inputs if inst.pins.get(pin) is not None)
    exclusive = set(cone)
    shrinking = True
    while shrinking:
        shrinking = False
        for name in sorted(exclusive):
            inst = cone[name]
            keep = True
            for pin, net in inst.pins.items():
                if not start.is_output(inst, pin):
                    continue
                loads = [load for load in start.loads.get(net, []) if load[0].master != "sg13g2_antennanp"]
                if not loads or net in start.port_nets:
                    keep = False
                for load, load_pin in loads:
                    if (load.name, load_pin) not in targets and load.name not in exclusive:
                        keep = False
            if not keep:
                exclusive.discard(name)
                shrinking = True
    order = []
    placed = set()

    def visit(name):
        if name in placed:
            return
        placed.add(name)
        inst = cone[name]
        for pin in cells[inst.master].inputs:
            net = inst.pins.get(pin)
            if net is not None and net in start.driver and start.driver[net][0].name in exclusive:
                visit(start.driver[net][0].name)
        order.append(inst)

    for name in sorted(exclusive):
        visit(name)
    driven_here = {net for inst in order for pin, net in inst.pins.items() if start.is_output(inst, pin)}

    def outcome(substitute):
        value = {}

        def read(net):
            if net in substitute:
                return substitute[net]
            if net in value:
                return value[net]
            return start.value[net]

        for inst in order:
            value.update(evaluate_cell(cells[inst.master], inst, read, mask))
        now = {key: read(net) for key, (net, _) in targets.items()}
        return {key for key, (net, wanted) in targets.items() if now[key] == wanted}, now

    # Nets read inside the exclusive gates and at the changed pins, and the
    # values that the patched cones carry
    reads = defaultdict(list)
    for inst in order:
        for pin in cells[inst.master].inputs:
            if inst.pins.get(pin) is not None:
                reads[inst.pins[pin]].append((inst.name, pin))
    for key, (net, _) in targets.items():
        reads[net].append(key)
    values = {}
    pending = [inst.pins[pin] for inst, pin in changed]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        value = patched.value[net]
        if value not in (0, mask) and value in by_value and value not in values:
            values[value] = net
        if patched.boundary_key(net) is None:
            inst, _ = patched.driver[net]
            pending.extend(inst.pins[pin] for pin in cells[inst.master].inputs if inst.pins.get(pin) is not None)

    # A move is taken only once every combination of the inputs of the
    # changed pins it settles gives the patched values, since the random
    # patterns can miss a rare condition such as one address of a decoder
    patched_pin = {(start_regs[inst.name].name, pin): inst.pins[pin] for inst, pin in changed}

    def start_after(net, moves, visit):
        """Walk the start cone of a changed pin as the moves leave it."""
        stack = [(net, True)]
        while stack:
            current, inside = stack.pop()
            if inside and current in moves:
                current = moves[current]
            if visit(current):
                continue
            inst, _ = start.driver[current]
            here = inst.name in exclusive
            stack.extend((inst.pins[pin], here) for pin in cells[inst.master].inputs if inst.pins.get(pin) is not None)

    def proved(keys, moves):
        for key in keys:
            inputs = patched.support(patched_pin[key], limit, {})
            if inputs is None:
                return False
            found = set(inputs)

            def collect(net):
                boundary = start.boundary_key(net)
                if boundary is not None:
                    found.add(boundary)
                    return True
                return len(found) > limit

            start_after(targets[key][0], moves, collect)
            if len(found) > limit:
                return False
            values, full = exhaustive_values(found)
            memo = {}

            def value_of(net, inside):
                if inside and net in moves:
                    net = moves[net]
                if (net, inside) in memo:
                    return memo[(net, inside)]
                boundary = start.boundary_key(net)
                if boundary is not None:
                    result = values[boundary]
                else:
                    inst, pin = start.driver[net]
                    here = inst.name in exclusive
                    read = lambda source: value_of(source, here)
                    result = evaluate_cell(cells[inst.master], inst, read, full)[net]
                memo[(net, inside)] = result
                return result

            if patched.cone_value(patched_pin[key], values, full, {}) != value_of(targets[key][0], True):
                return False
        return True

    substitute = {}
    chosen = {}
    start_nets = {}
    good, now = outcome(substitute)
    refused = set()
    while len(good) < len(targets):
        best = None
        for net in sorted(reads):
            if net in substitute:
                continue
            for value, source in values.items():
                if (net, value) in refused:
                    continue
                trial = dict(substitute)
                trial[net] = value
                result, _ = outcome(trial)
                if result > good and (best is None or len(result) > len(best[2])):
                    best = (net, value, result, source)
        if best is None:
            break
        net, value, result, source = best
        candidates = proven(source, [name for name in by_value[value] if name not in driven_here])
        moves = dict(start_nets)
        if candidates:
            moves[net] = candidates[0]
        if not candidates or not proved(result - good, moves):
            print(f"eco: moving the pins on {net} to a net of {source} settles {len(result - good)} more changed "
                  f"pins on the random patterns but is not proved, so it is not taken")
            refused.add((net, value))
            continue
        start_nets[net] = candidates[0]
        reused[source] = candidates
        substitute[net] = value
        chosen[net] = source
        good, now = outcome(substitute)
        print(f"eco: {len(reads[net])} pins on {net} move to {candidates[0]}, {len(good)} of {len(targets)} changed pins settled")
    for net, source in chosen.items():
        for name, pin in reads[net]:
            moved.append((name, pin, source))
    settled = set(good)

    # One AND-OR term: the old value, or a start net with a new register's output
    new_outputs = [inst.pins["Q"] for inst in added if "Q" in inst.pins]
    for key, (net, wanted) in targets.items():
        if key in settled:
            continue
        old = now[key]
        if old & ~wanted:
            continue
        found = []
        for output in new_outputs:
            term = patched.value[output]
            for value in by_value:
                if (value & term) | old == wanted:
                    names = [name for name in by_value[value] if name not in driven_here]
                    if names:
                        found.append((output, names))
        # A select made of two or three start nets of the pin's own cone,
        # where no single net carries it
        selects = []
        if not found:
            local = set()
            start_after(net, {}, lambda current: local.add(current) or start.boundary_key(current) is not None)
            local = sorted(name for name in local
                           if name not in driven_here and start.value[name] not in (0, mask) and name not in clock_nets)
            for size in (2, 3):
                for output in new_outputs:
                    term = patched.value[output]
                    need_one = wanted & ~old
                    must_zero = term & ~wanted
                    ones = [name for name in local if start.value[name] & need_one == need_one]
                    for group in itertools.combinations(ones, size):
                        value = mask
                        for name in group:
                            value &= start.value[name]
                        if value & must_zero == 0:
                            selects.append((output, group, value))
                if selects:
                    break
            values = {value for _, _, value in selects}
            if len(values) > 1:
                print(f"eco: {key[0]}/{key[1]} matches {len(values)} different selects of {len(selects[0][1])} nets "
                      f"on the random patterns, so none is taken")
                continue
        if len(found) > 1:
            print(f"eco: {key[0]}/{key[1]} matches {len(found)} different AND-OR terms on the random patterns, "
                  f"so none is taken")
            continue
        if not found and not selects:
            continue
        keep = f"start:{net}"
        reused[keep] = [net]
        origin = f"{key[0]}/{key[1]}"
        nor_out = made_net(f"{origin} term")
        new_d = made_net(origin)
        if found:
            output, names = found[0]
            select = f"start:{names[0]}"
            reused[select] = names
            unproved.append(select)
            made.append(("sg13g2_a21oi_1", {"A1": select, "A2": output, "B1": keep, "Y": nor_out}, origin))
            print(f"eco: {origin} takes the old value or {names[0]} and {output}")
        else:
            output, group, _ = selects[0]
            for name in group:
                reused[f"start:{name}"] = [name]
                unproved.append(f"start:{name}")
            first = made_net(f"{origin} select")
            made.append(("sg13g2_nand2_1", {"A": f"start:{group[0]}", "B": f"start:{group[1]}", "Y": first}, origin))
            if len(group) == 2:
                both = made_net(f"{origin} select high")
                made.append(("sg13g2_inv_1", {"A": first, "Y": both}, origin))
                made.append(("sg13g2_a21oi_1", {"A1": both, "A2": output, "B1": keep, "Y": nor_out}, origin))
            else:
                second = made_net(f"{origin} select with the new output")
                term = made_net(f"{origin} term high")
                made.append(("sg13g2_nand2_1", {"A": f"start:{group[2]}", "B": output, "Y": second}, origin))
                made.append(("sg13g2_nor2_1", {"A": first, "B": second, "Y": term}, origin))
                made.append(("sg13g2_nor2_1", {"A": keep, "B": term, "Y": nor_out}, origin))
            print(f"eco: {origin} takes the old value or {', '.join(group)} and {output} "
                  f"({len(selects)} selects of the same value)")
        made.append(("sg13g2_inv_1", {"A": nor_out, "Y": new_d}, origin))
        moved.append((key[0], key[1], new_d))
        settled.add(key)

    # New registers behind a clock gate: D = enable ? data : Q
    mux_loaded = {}
    for inst in added:
        gate, _ = clock_source(patched, inst)
        if gate is None or "D" not in inst.pins or "Q" not in inst.pins or "GATE" not in gate.pins:
            continue
        enable = gate.pins["GATE"]
        on = patched.value[enable]
        d = patched.value[inst.pins["D"]]
        q = patched.value[inst.pins["Q"]]
        if (d & ~on) != (q & ~on):
            continue
        data = None
        pending = [inst.pins["D"]] + new_outputs
        seen = set()
        while pending and data is None:
            net = pending.pop(0)
            if net in seen:
                continue
            seen.add(net)
            value = patched.value[net]
            if net != inst.pins["D"] and value & on == d & on:
                data = (net, False)
            elif net != inst.pins["D"] and ~value & mask & on == d & on:
                data = (net, True)
            elif patched.boundary_key(net) is None:
                driver, _ = patched.driver[net]
                pending.extend(driver.pins[pin] for pin in cells[driver.master].inputs if driver.pins.get(pin) is not None)
        if data is None:
            continue
        net, inverted = data
        inputs = [patched.support(name, limit, {}) for name in (inst.pins["D"], enable, net)]
        keys = set().union(*inputs) if None not in inputs else None
        if keys is None or len(keys) > limit:
            print(f"eco: {inst.name} as a mux on {enable} is too wide to prove, so its cone is copied")
            continue
        values, full = exhaustive_values(keys)
        on, d, q, value = (patched.cone_value(name, values, full, {}) for name in (enable, inst.pins["D"], inst.pins["Q"], net))
        if inverted:
            value = ~value & full
        if d != (on & value) | (~on & full & q):
            print(f"eco: {inst.name} as a mux on {enable} is refuted, so its cone is copied")
            continue
        need(enable)
        need(net)
        if inverted:
            inverse = made_net(f"{inst.name} data")
            made.append(("sg13g2_inv_1", {"A": net, "Y": inverse}, inst.name))
            net = inverse
        mux_out = made_net(f"{inst.name} load")
        made.append(("sg13g2_mux2_1", {"S": enable, "A0": inst.pins["Q"], "A1": net, "X": mux_out}, inst.name))
        mux_loaded[inst.name] = mux_out
        print(f"eco: {inst.name} loads through a mux on {enable}{' (data inverted)' if inverted else ''}")
    return settled, mux_loaded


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
    parser.add_argument("--leave-out", metavar="PREFIX",
                        help="start instances whose names begin with this are not part of the logic (spare cells)")
    parser.add_argument("--rewire", action="store_true",
                        help="settle changed pins by moving start gate inputs to equal start nets, or by one "
                             "AND-OR term of a new register, before copying any cone; load new registers behind "
                             "a clock gate through a mux on the gate's enable")
    parser.add_argument("--json", help="the edit list as JSON as well")
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    start = Design(args.start, cells, "start", args.leave_out)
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

    # A change behind a rare condition (one address of a decoder, say) shows
    # on a handful of patterns only, too few to tell a right rewire from a
    # wrong one. For the rewires, the patterns where a changed pin differs are
    # copied many times with a few of their inputs flipped, so that the
    # condition holds on thousands of patterns.
    if args.rewire and changed:
        # Each changed pin gets an equal share of the new patterns
        seeds = []
        share = PATTERN_BITS // len(changed)
        for inst, pin in changed:
            differing = patched.value[inst.pins[pin]] ^ start.value[start_regs[inst.name].pins[pin]]
            own = [bit for bit in range(PATTERN_BITS) if differing >> bit & 1][:8]
            seeds.extend([own[index % len(own)] for index in range(8)])
        group = share // 8
        full_group = (1 << group) - 1

        # Flipped inputs from about one in a thousand to one in eight
        def flips():
            value = 0
            for index, words in enumerate((10, 9, 8, 7, 6, 5, 4, 3)):
                block = rng.getrandbits(BLOCK_BITS)
                for _ in range(words - 1):
                    block &= rng.getrandbits(BLOCK_BITS)
                value |= block << (index * BLOCK_BITS)
            return value

        # A third block flips one input of a changed pin's cones at a time
        # in its first two differing patterns, which shows each input that
        # the change depends on there
        single = []
        for inst, pin in changed:
            old_net = start_regs[inst.name].pins[pin]
            keys = (patched.support(inst.pins[pin], 10 ** 6, {}) or frozenset()) | \
                (start.support(old_net, 10 ** 6, {}) or frozenset())
            differing = patched.value[inst.pins[pin]] ^ start.value[old_net]
            own = [bit for bit in range(PATTERN_BITS) if differing >> bit & 1][:2]
            room = PATTERN_BITS // len(changed)
            for seed in own:
                for key in sorted(keys)[:room // len(own)]:
                    single.append((seed, key))
        single = single[:PATTERN_BITS]
        flipped_at = defaultdict(list)
        for position, (_, key) in enumerate(single):
            flipped_at[key].append(position)
        runs = []
        for position, (seed, _) in enumerate(single):
            if runs and runs[-1][0] == seed and runs[-1][2] == position:
                runs[-1][2] = position + 1
            else:
                runs.append([seed, position, position + 1])

        base = dict(drawn)

        def enriched(key):
            if key not in drawn:
                values_of(key)
            if key not in base:
                base[key] = drawn[key]
            if key not in near:
                value = 0
                for index, seed in enumerate(seeds):
                    if base[key] >> seed & 1:
                        value |= full_group << (index * group)
                third = 0
                for seed, first, last in runs:
                    if base[key] >> seed & 1:
                        third |= ((1 << (last - first)) - 1) << first
                for position in flipped_at.get(key, []):
                    third ^= 1 << position
                near[key] = base[key] | ((value ^ flips()) << PATTERN_BITS) | (third << (2 * PATTERN_BITS))
            return near[key]

        near = {}
        mask = (1 << (3 * PATTERN_BITS)) - 1
        start.evaluate(enriched, mask)
        patched.evaluate(enriched, mask)
        print(f"eco: {len(set(seeds))} patterns where a changed pin differs, copied {group} times each for every "
              f"changed pin with inputs flipped, and {len(single)} with one input of its cones flipped")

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

    # Cells made here rather than copied, each a master and its pins, and
    # start gate pins moved to another start net
    made = []
    moved = []
    settled = set()
    unproved = []

    def made_net(label):
        key = f"made:{label}"
        new_nets[key] = f"{args.prefix}net_{len(new_nets)}"
        return key

    if args.rewire:
        for inst in added:
            for pin, net in inst.pins.items():
                if patched.is_output(inst, pin):
                    new_nets[net] = new_nets.get(net, f"{args.prefix}net_{len(new_nets)}")
        settled, mux_loaded = rewire_first(start, patched, cells, changed, start_regs, added, by_value, mask,
                                           proven, need, reused, made, moved, made_net, unproved,
                                           args.prove_reuse or 24, clock_nets)
    else:
        mux_loaded = {}

    for inst, pin in changed:
        if (inst.name, pin) not in settled:
            need(inst.pins[pin])
    for inst in added:
        for pin, net in inst.pins.items():
            if pin == "D" and inst.name in mux_loaded:
                continue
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

    def net_json(net):
        if net in new_nets:
            return {"new": new_nets[net]}
        if net in reused:
            return {"db": reused[net], "proved": net not in unproved}
        raise SystemExit(f"net {net} is neither copied nor reused")

    lines = ["# Generated by scripts/eco_cones.py from the start and patched netlists; do not edit"]
    lines.append(f"set ::eco(changed_pins) {len(changed)}")
    lines.append("set ::eco(cells) {}")
    for index, inst in enumerate(sorted(copies.values(), key=lambda inst: inst.name)):
        pins = []
        for pin, net in sorted(inst.pins.items()):
            pins.append("{" + pin + " {" + net_ref(net) + "}}")
        lines.append(f"lappend ::eco(cells) [list {args.prefix}cell_{index} {inst.master} {{{' '.join(pins)}}} {{{inst.name}}}]")
    for index, (master, pins, origin) in enumerate(made, start=len(copies)):
        text = " ".join("{" + pin + " {" + net_ref(net) + "}}" for pin, net in sorted(pins.items()))
        lines.append(f"lappend ::eco(cells) [list {args.prefix}cell_{index} {master} {{{text}}} {{{origin}}}]")
    lines.append("set ::eco(registers) {}")
    for inst in added:
        pins = []
        for pin, net in sorted(inst.pins.items()):
            if pin == "CLK":
                pins.append("{CLK clock}")
            elif pin == "D" and inst.name in mux_loaded:
                pins.append("{D {" + net_ref(mux_loaded[inst.name]) + "}}")
            elif pin in ("RESET_B", "SET_B") and net in reused:
                pins.append("{" + pin + " {" + net_ref(net) + "}}")
            else:
                pins.append("{" + pin + " {" + net_ref(net) + "}}")
        lines.append(f"lappend ::eco(registers) [list {{{inst.name}}} {inst.master} {{{' '.join(pins)}}}]")
    lines.append("set ::eco(rewire) {}")
    for name, pin, net in moved:
        lines.append(f"lappend ::eco(rewire) [list {{{name}}} {pin} {{{net_ref(net)}}}]")
    for inst, pin in changed:
        if (inst.name, pin) not in settled:
            lines.append(f"lappend ::eco(rewire) [list {{{inst.name}}} {pin} {{{net_ref(inst.pins[pin])}}}]")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    if args.json:
        edit = {"changed": [f"{inst.name}/{pin}" for inst, pin in changed], "cells": [], "registers": [], "rewire": []}
        for index, inst in enumerate(sorted(copies.values(), key=lambda inst: inst.name)):
            edit["cells"].append({"name": f"{args.prefix}cell_{index}", "master": inst.master, "origin": inst.name,
                                  "pins": {pin: net_json(net) for pin, net in sorted(inst.pins.items())}})
        for index, (master, pins, origin) in enumerate(made, start=len(copies)):
            edit["cells"].append({"name": f"{args.prefix}cell_{index}", "master": master, "origin": origin,
                                  "pins": {pin: net_json(net) for pin, net in sorted(pins.items())}})
        for inst in added:
            pins = {}
            for pin, net in sorted(inst.pins.items()):
                if pin == "CLK":
                    pins[pin] = {"clock": True}
                elif pin == "D" and inst.name in mux_loaded:
                    pins[pin] = net_json(mux_loaded[inst.name])
                else:
                    pins[pin] = net_json(net)
            edit["registers"].append({"name": inst.name, "master": inst.master, "pins": pins,
                                      "clock": patched_clock_port(patched, inst)})
        for name, pin, net in moved:
            edit["rewire"].append({"inst": name, "pin": pin, "net": net_json(net)})
        for inst, pin in changed:
            if (inst.name, pin) not in settled:
                edit["rewire"].append({"inst": inst.name, "pin": pin, "net": net_json(inst.pins[pin])})
        import json
        with open(args.json, "w") as handle:
            json.dump(edit, handle, indent=1, sort_keys=True)
            handle.write("\n")

    print(f"eco: {len(changed)} register pins changed, {len(added)} registers added")
    for inst in added:
        print(f"eco: added {inst.name} ({inst.master})")
    print(f"eco: cone of {len(copies)} cells, {len(made)} cells made, {len(moved)} start pins moved, "
          f"{len(reused)} start nets reused")
    for net in unproved:
        print(f"eco: start net reused on its random patterns alone, for the equivalence check to prove: {reused[net][0]}")
    if args.prove_reuse:
        print(f"eco: reuse of start nets by every input combination: {proofs['proved']} proved, "
              f"{proofs['refuted']} refuted, {proofs['too wide']} over {args.prove_reuse} inputs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
