#!/usr/bin/env python3
"""Port timing of two Liberty views of the block at one operating point, side by side."""

import argparse
import fnmatch
import os
import re
import sys
import tomllib

BLOCK = "nootka_gtc"
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
TRANSITION_NS = 0.1

# report groups, in the order of the integration notes
GROUPS = [
    ("img_*", ["img_*"]),
    ("ref_*", ["ref_*"]),
    ("defect_*", ["defect_*"]),
    ("ring_in_*", ["ring_in_*"]),
    ("ring_out_*", ["ring_out_*"]),
    ("scan and test", ["scan_*", "test_mode"]),
    ("resets", ["rst_n", "ring_rst_n"]),
    ("clk", ["clk"]),
    ("ring_clk", ["ring_clk"]),
]

# timing type, its figure and the tables that give it
TIMING_TYPES = {
    "rising_edge": ("clock to output", ("cell_rise", "cell_fall")),
    "falling_edge": ("clock to output", ("cell_rise", "cell_fall")),
    "setup_rising": ("setup", ("rise_constraint", "fall_constraint")),
    "setup_falling": ("setup", ("rise_constraint", "fall_constraint")),
    "hold_rising": ("hold", ("rise_constraint", "fall_constraint")),
    "hold_falling": ("hold", ("rise_constraint", "fall_constraint")),
    "min_pulse_width": ("minimum pulse width", ("rise_constraint", "fall_constraint")),
    "minimum_period": ("minimum period", ("rise_constraint", "fall_constraint")),
    "max_clock_tree_path": ("clock tree path, max", ("cell_rise", "cell_fall")),
    "min_clock_tree_path": ("clock tree path, min", ("cell_rise", "cell_fall")),
}

# figure, unit, and whether the worst is the largest
FIGURES = [
    ("clock to output, rise", "ns", True),
    ("clock to output, fall", "ns", True),
    ("setup", "ns", True),
    ("hold", "ns", True),
    ("minimum pulse width", "ns", True),
    ("minimum period", "ns", True),
    ("clock tree path, max", "ns", True),
    ("clock tree path, min", "ns", False),
    ("input capacitance", "fF", True),
]

TRANSITION_VARIABLES = {"input_net_transition", "related_pin_transition", "constrained_pin_transition"}
LOAD_VARIABLES = {"total_output_net_capacitance"}


class Unreadable(Exception):
    pass


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.complex = {}
        self.children = []

    def first(self, kind):
        for child in self.children:
            if child.kind == kind:
                return child
        return None


# Liberty reader

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", lambda found: "\n" * found.group(0).count("\n"), text, flags=re.S)
    text = text.replace("\\\n", " \n")
    line = 1
    position = 0
    for found in TOKEN.finditer(text):
        line += text.count("\n", position, found.start())
        position = found.start()
        token = found.group(0)
        if token.startswith('"'):
            yield ("string", token[1:-1], line)
        else:
            yield ("word", token, line)


def parse(path):
    with open(path) as handle:
        tokens = list(tokenize(handle.read()))
    root = Group("file", [], 0)
    stack = [root]
    index = 0

    def fail(message, line):
        raise Unreadable(f"{path}:{line}: {message}")

    while index < len(tokens):
        kind, token, line = tokens[index]
        if token == "}" and kind == "word":
            if len(stack) == 1:
                fail("unbalanced '}'", line)
            stack.pop()
            index += 1
            continue
        if token == ";" and kind == "word":
            index += 1
            continue
        name = token
        if index + 1 >= len(tokens):
            fail(f"statement '{name}' cut short", line)
        separator = tokens[index + 1][1]
        if separator == ":":
            index += 2
            value = []
            while index < len(tokens) and tokens[index][1] not in (";", "}") and tokens[index][2] == line:
                value.append(tokens[index][1])
                index += 1
            stack[-1].attributes[name] = " ".join(value)
        elif separator == "(":
            index += 2
            args = []
            while index < len(tokens) and not (tokens[index][0] == "word" and tokens[index][1] == ")"):
                if tokens[index][1] != "," or tokens[index][0] == "string":
                    args.append(tokens[index][1])
                index += 1
            if index >= len(tokens):
                fail(f"'{name}(' never closed", line)
            index += 1
            if index < len(tokens) and tokens[index][1] == "{":
                group = Group(name, args, line)
                stack[-1].children.append(group)
                stack.append(group)
                index += 1
            else:
                stack[-1].complex.setdefault(name, []).append(args)
        else:
            fail(f"cannot read statement '{name}'", line)
    if len(stack) != 1:
        fail(f"group '{stack[-1].kind}' of line {stack[-1].line} never closed", stack[-1].line)
    return root


def numbers(args, where):
    values = []
    for arg in args:
        for part in arg.split(","):
            part = part.strip()
            if part:
                try:
                    values.append(float(part))
                except ValueError:
                    raise Unreadable(f"{where}: '{part}' is not a number")
    return values


def expand(name):
    found = re.fullmatch(r"(.+)\[(\d+):(\d+)\]", name)
    if not found:
        return [name]
    base, left, right = found.group(1), int(found.group(2)), int(found.group(3))
    step = 1 if right >= left else -1
    return [f"{base}[{bit}]" for bit in range(left, right + step, step)]


# Table lookup

def interpolate(indices, values, point):
    if len(indices) == 1:
        return interpolate_line(indices[0], values, point[0])
    column = [interpolate_line(indices[1], row, point[1]) for row in values]
    return interpolate_line(indices[0], column, point[0])


def interpolate_line(index, values, x):
    if len(index) == 1:
        return values[0]
    segment = 0
    while segment < len(index) - 2 and x > index[segment + 1]:
        segment += 1
    x0, x1 = index[segment], index[segment + 1]
    y0, y1 = values[segment], values[segment + 1]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


class View:
    def __init__(self, path, loads):
        self.path = path
        root = parse(path)
        library = root.first("library")
        if library is None:
            raise Unreadable(f"{path}: no library group")
        self.time_scale = self.unit(library.attributes.get("time_unit", "1ns"), {"ns": 1.0, "ps": 1e-3})
        load_unit = library.complex.get("capacitive_load_unit", [["1", "pf"]])[0]
        self.load_scale = float(load_unit[0]) * {"pf": 1000.0, "ff": 1.0}.get(load_unit[-1].lower(), 0.0)
        if not self.load_scale:
            raise Unreadable(f"{path}: capacitive load unit {load_unit} not read")
        self.templates = {}
        for template in library.children:
            if template.kind == "lu_table_template":
                self.templates[template.args[0]] = template
        cell = next((child for child in library.children if child.kind == "cell" and child.args == [BLOCK]), None)
        if cell is None:
            raise Unreadable(f"{path}: no cell {BLOCK}")
        self.loads = loads
        self.ports = {}
        for child in cell.children:
            if child.kind == "pin":
                for name in expand(child.args[0]):
                    self.ports[name] = self.read_port(name, child)
            elif child.kind == "bus":
                pins = [grand for grand in child.children if grand.kind == "pin"]
                if not pins:
                    self.ports[child.args[0]] = self.read_port(child.args[0], child)
                for pin in pins:
                    for name in expand(pin.args[0]):
                        self.ports[name] = self.read_port(name, pin)

    def unit(self, text, scales):
        found = re.fullmatch(r"\s*([\d.]+)\s*([a-z]+)\s*", text.lower())
        if not found or found.group(2) not in scales:
            raise Unreadable(f"{self.path}: unit '{text}' not read")
        return float(found.group(1)) * scales[found.group(2)]

    def read_port(self, name, pin):
        figures = {}
        where = f"{self.path}:{pin.line}: pin {name}"
        if pin.attributes.get("direction") == "input":
            capacitance = [float(pin.attributes[key]) for key in ("rise_capacitance", "fall_capacitance", "capacitance")
                           if key in pin.attributes]
            if capacitance:
                figures["input capacitance"] = max(capacitance[:2]) * self.load_scale
        for timing in pin.children:
            if timing.kind != "timing":
                continue
            timing_type = timing.attributes.get("timing_type", "combinational")
            if timing_type not in TIMING_TYPES:
                raise Unreadable(f"{where}: timing group of line {timing.line} has timing type {timing_type}, which is not read")
            figure, tables = TIMING_TYPES[timing_type]
            if "related_pin" not in timing.attributes and "clock_tree_path" not in timing_type:
                raise Unreadable(f"{where}: timing group of line {timing.line} has no related_pin")
            read = 0
            for table in timing.children:
                if table.kind not in tables:
                    continue
                value = self.lookup(table, f"{where}, {timing_type} {table.kind}", self.loads(name))
                key = figure
                if figure == "clock to output":
                    key = f"{figure}, {'rise' if table.kind == 'cell_rise' else 'fall'}"
                worst = max if next(figure for figure in FIGURES if figure[0] == key)[2] else min
                figures[key] = worst(figures.get(key, value), value)
                read += 1
            if not read:
                raise Unreadable(f"{where}: timing group of line {timing.line} ({timing_type}) has no {' or '.join(tables)}")
        return figures

    def lookup(self, table, where, load_ff):
        template_name = table.args[0] if table.args else "scalar"
        if "values" not in table.complex:
            raise Unreadable(f"{where}: no values")
        values = numbers(table.complex["values"][0], where)
        if template_name == "scalar":
            if len(values) != 1:
                raise Unreadable(f"{where}: scalar table with {len(values)} values")
            return values[0] * self.time_scale
        template = self.templates.get(template_name)
        if template is None:
            raise Unreadable(f"{where}: unknown template {template_name}")
        indices = []
        point = []
        for axis in (1, 2, 3):
            variable = template.attributes.get(f"variable_{axis}")
            if variable is None:
                break
            source = table if f"index_{axis}" in table.complex else template
            if f"index_{axis}" not in source.complex:
                raise Unreadable(f"{where}: no index_{axis} in the table or template {template_name}")
            indices.append(numbers(source.complex[f"index_{axis}"][0], where))
            if variable in TRANSITION_VARIABLES:
                point.append(TRANSITION_NS / self.time_scale)
            elif variable in LOAD_VARIABLES:
                point.append(load_ff / self.load_scale)
            else:
                raise Unreadable(f"{where}: template {template_name} has variable {variable}, which is not read")
        if not indices or len(indices) > 2:
            raise Unreadable(f"{where}: template {template_name} has {len(indices)} variables")
        rows = len(indices[0]) if len(indices) == 2 else 1
        columns = len(indices[-1])
        if len(values) != rows * columns:
            raise Unreadable(f"{where}: {len(values)} values for a {rows} x {columns} table")
        if len(indices) == 2:
            values = [values[row * columns:(row + 1) * columns] for row in range(rows)]
        return interpolate(indices, values, point) * self.time_scale


# Report

def group_of(port):
    for label, patterns in GROUPS:
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
            return label
    return None


def read_loads(limits):
    with open(limits, "rb") as handle:
        budgets = tomllib.load(handle).get("timing", {}).get("port", [])
    if not budgets:
        raise Unreadable(f"{limits}: no [[timing.port]] budgets")

    def load(port):
        for budget in budgets:
            if any(fnmatch.fnmatchcase(port, pattern) for pattern in budget["name"]):
                return float(budget["load_ff"])
        raise Unreadable(f"{limits}: no port budget names {port}")
    return load


def worst_of(view, ports):
    result = {}
    for figure, unit, largest in FIGURES:
        found = [(view.ports[port][figure], port) for port in ports if figure in view.ports[port]]
        if found:
            result[figure] = (max if largest else min)(found)
    return result


def format_row(cells, widths):
    return "  ".join(cell.ljust(width) if column < 2 else cell.rjust(width)
                     for column, (cell, width) in enumerate(zip(cells, widths)))


def report(before, after, before_label, after_label, corner):
    ports = sorted(before.ports)
    rows = [["group", "figure", before_label, after_label, "difference", f"worst pin in {after_label}"]]
    for label, patterns in GROUPS:
        members = [port for port in ports if group_of(port) == label]
        if not members:
            continue
        old = worst_of(before, members)
        new = worst_of(after, members)
        for figure, unit, _ in FIGURES:
            if figure not in old and figure not in new:
                continue
            digits, difference_unit, difference_digits = (4, "ps", 1) if unit == "ns" else (3, "fF", 3)
            left = f"{old[figure][0]:.{digits}f}" if figure in old else "-"
            right = f"{new[figure][0]:.{digits}f}" if figure in new else "-"
            if figure in old and figure in new:
                change = new[figure][0] - old[figure][0]
                change = change * 1000.0 if unit == "ns" else change
                difference = f"{change:+.{difference_digits}f} {difference_unit}"
            else:
                difference = "-"
            rows.append([label, f"{figure} ({unit})", left, right, difference, new[figure][1] if figure in new else "-"])
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    print(f"Corner {corner}")
    for number, row in enumerate(rows):
        print(format_row(row, widths))
        if number == 0:
            print("  ".join("-" * width for width in widths))
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="folder of the older view")
    parser.add_argument("after", help="folder of the newer view")
    parser.add_argument("--corners", default=",".join(CORNERS))
    parser.add_argument("--limits", default="signoff/nootka_gtc.limits.toml", help="locked limits with the port budgets")
    args = parser.parse_args()

    try:
        loads = read_loads(args.limits)
        corners = [corner for corner in args.corners.split(",") if corner]
        views = {}
        for corner in corners:
            for folder in (args.before, args.after):
                path = os.path.join(folder, f"{BLOCK}.{corner}.lib")
                if not os.path.isfile(path):
                    raise Unreadable(f"{path}: no such file")
                views[folder, corner] = View(path, loads)
            before, after = views[args.before, corner], views[args.after, corner]
            for port in sorted(set(before.ports) ^ set(after.ports)):
                missing = args.after if port in before.ports else args.before
                raise Unreadable(f"port {port} is missing from {missing}/{BLOCK}.{corner}.lib")
            for port in sorted(before.ports):
                if group_of(port) is None:
                    raise Unreadable(f"port {port} is in no report group")
                loads(port)
    except (Unreadable, OSError, tomllib.TOMLDecodeError) as error:
        sys.exit(f"port_timing: {error}")

    print(f"Operating point: input transition {TRANSITION_NS} ns on every transition index (clock and data), "
          f"output load from the port budget of each port")
    print(f"Worst over the group is the largest value, the smallest for clock tree path min. "
          f"Differences are {os.path.basename(args.after.rstrip('/'))} minus {os.path.basename(args.before.rstrip('/'))}.\n")
    for corner in corners:
        report(views[args.before, corner], views[args.after, corner],
               os.path.basename(args.before.rstrip("/")), os.path.basename(args.after.rstrip("/")), corner)


if __name__ == "__main__":
    main()
