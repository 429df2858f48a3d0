#!/usr/bin/env python3
"""Pin-level SAIF from a simulator's net-level SAIF and the flat netlist."""

import argparse
import re
import sys

from unit_cells import INSTANCE

CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^\s()]+|)\s*\)")
NET_LINE = re.compile(r"^\((\S+) (\(T0 .*\))\)\s*$")
CONSTANT = re.compile(r"^\d+'[bh][0-9a-fA-FxXzZ]+$")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def net_key(text):
    """A net as the netlist writes it, without the escape of an escaped name."""
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def read_saif(path, scope):
    """Header lines, and the net activities of the design's scope."""
    header = []
    nets = {}
    path_now = []
    in_net = False
    started = False
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            started = started or stripped.startswith("(INSTANCE")
            if not started:
                header.append(line.rstrip("\n"))
                continue
            if stripped.startswith("(INSTANCE"):
                path_now.append(unescape(stripped.split(None, 1)[1]))
                continue
            if stripped == "(NET":
                in_net = True
                continue
            if stripped == ")":
                if in_net:
                    in_net = False
                elif path_now:
                    path_now.pop()
                continue
            found = NET_LINE.match(stripped)
            if found and in_net and path_now == scope:
                nets[unescape(found.group(1))] = found.group(2)
    return header, nets


def read_cells(path):
    """Each cell instance with its pin and net pairs, buses split into bits."""
    cells = []
    current = None
    body = []
    with open(path) as handle:
        for line in handle:
            if current is None:
                found = INSTANCE.match(line)
                if not found:
                    continue
                current = found.group(2).strip()
                body = [line[found.end():]]
            else:
                body.append(line)
            if line.rstrip().endswith(");"):
                pins = []
                for pin, net in CONNECTION.findall("".join(body)):
                    net = net.strip()
                    if net.startswith("{"):
                        bits = [bit.strip() for bit in net[1:-1].split(",")]
                        width = len(bits)
                        pins += [(f"{pin}[{width - 1 - index}]", bit) for index, bit in enumerate(bits)]
                    elif net:
                        pins.append((pin, net))
                cells.append((net_key(current), pins))
                current = None
    return cells


# A gate-level run dumps no ports of the kit's cells, which are cell-defined,
# and the SAIF reader of the layout tool matches pins by instance scope only.
# Each cell pin therefore takes the activity of the net on it.
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--saif", required=True, help="net-level SAIF of the simulation")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--scope", required=True, help="instance path of the design, such as tb/dut")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    scope = args.scope.split("/")
    header, nets = read_saif(args.saif, scope)
    if not nets:
        sys.exit(f"saif pins: no nets under {args.scope} in {args.saif}")
    cells = read_cells(args.netlist)
    if not cells:
        sys.exit(f"saif pins: no cells in {args.netlist}")

    unknown = set()
    pins = 0
    lines = list(header)
    lines += [f"(INSTANCE {escape(name)}" for name in scope]
    lines.append("(NET")
    lines += [f"({escape(name)} {values})" for name, values in sorted(nets.items())]
    lines.append(")")
    for name, connections in cells:
        entries = []
        for pin, net in connections:
            if CONSTANT.match(net):
                continue
            values = nets.get(net_key(net))
            if values is None:
                unknown.add(net_key(net))
                continue
            entries.append(f"({escape(pin)} {values})")
        if entries:
            pins += len(entries)
            lines += [f"(INSTANCE {escape(name)}", "(NET"] + entries + [")", ")"]
    lines += [")"] * (len(scope) + 1)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"saif pins: {len(nets)} nets, {len(cells)} cells, {pins} pins written, "
          f"{len(unknown)} nets of the netlist not in the activity")
    for net in sorted(unknown)[:20]:
        print(f"  not in the activity: {net}")


if __name__ == "__main__":
    main()
