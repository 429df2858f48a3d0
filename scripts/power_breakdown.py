#!/usr/bin/env python3
"""Breakdown of a power report by group, unit, macro, register bank and net."""

import argparse
import collections
import csv
import re
import sys
from pathlib import Path

from unit_cells import assign_units, read_netlist

GROUPS = ["clock network", "register internal", "register switching", "combinational", "macros", "leakage"]


def read_tsv(path):
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def read_csv(path):
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle))


def group_of(row):
    """Dynamic power groups of one instance, leakage apart, in watts."""
    kind = row["kind"]
    internal = float(row["internal_w"])
    switching = float(row["switching_w"])
    if kind in ("clock_buffer", "clock_gate"):
        return {"clock network": internal + switching}
    if kind == "register":
        return {"register internal": internal, "register switching": switching}
    if kind == "macro":
        return {"macros": internal + switching}
    return {"combinational": internal + switching}


def bank_of(name):
    """Register name with its indices folded and the synthesis suffix dropped."""
    name = re.sub(r"\$_\w+$", "", name.lstrip("\\"))
    return re.sub(r"\[\d+\]", "[]", name)


def mw(watts):
    return f"{watts * 1e3:8.3f}"


def table(title, header, rows):
    widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)]
    lines = [title, ""]
    lines.append("  ".join(f"{item:<{width}}" if index == 0 else f"{item:>{width}}"
                           for index, (item, width) in enumerate(zip(header, widths))))
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(f"{item:<{width}}" if index == 0 else f"{item:>{width}}"
                               for index, (item, width) in enumerate(zip(row, widths))))
    lines.append("")
    return lines


def macro_rates(macro_rows):
    """Read and write rate of each macro port: the duty of its enables, taken
    exactly where the enable and the memory enable share a net."""
    pins = collections.defaultdict(dict)
    for row in macro_rows:
        pins[row["instance"]][row["pin"]] = (row["net"], float(row["duty"]))
    rates = {}
    for instance, found in pins.items():
        result = {}
        for port in "AB":
            if f"{port}_MEN" not in found:
                continue
            memory_net, memory_duty = found[f"{port}_MEN"]
            for access, pin in (("read", f"{port}_REN"), ("write", f"{port}_WEN")):
                if pin not in found:
                    continue
                net, duty = found[pin]
                exact = net == memory_net
                result[f"{port} {access}"] = (duty if exact else min(duty, memory_duty), exact)
        rates[instance] = result
    return rates


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="folder of the power report")
    parser.add_argument("--netlist", required=True, help="netlist of the same layout")
    parser.add_argument("--record", help="name in the sign-off record whose power_mw is the reference")
    parser.add_argument("--records", default=str(Path(__file__).resolve().parent.parent / "runs" / "signoff.csv"))
    parser.add_argument("--compare", help="per-instance power of another run of the same layout "
                        "(instance, cell, internal_w, switching_w, leakage_w, total_w)")
    parser.add_argument("--top", type=int, default=25, help="banks and nets listed")
    args = parser.parse_args()

    report = Path(args.report)
    for name in ("instances.tsv", "clock_nets.tsv", "macros.tsv", "summary.txt"):
        if not (report / name).is_file():
            sys.exit(f"power breakdown: {report / name} is missing")
    instances = read_tsv(report / "instances.tsv")
    if not instances:
        sys.exit("power breakdown: no instances in the report")
    netlist = read_netlist(args.netlist)
    if not netlist:
        sys.exit(f"power breakdown: no cells read from {args.netlist}")
    units = {name.lstrip("\\"): unit for name, unit in assign_units(netlist).items()}
    unplaced = [row["instance"] for row in instances
                if row["instance"] not in units and float(row["total_w"]) > 0]
    if unplaced:
        sys.exit(f"power breakdown: {len(unplaced)} instances with power are not in the netlist, "
                 f"such as {unplaced[0]}")

    lines = (report / "summary.txt").read_text().splitlines() + [""]
    total = sum(float(row["total_w"]) for row in instances)

    # Groups
    groups = collections.Counter()
    for row in instances:
        for group, watts in group_of(row).items():
            groups[group] += watts
        groups["leakage"] += float(row["leakage_w"])
    rows = [[group, mw(groups[group]), f"{100.0 * groups[group] / total:5.1f}%"] for group in GROUPS]
    rows.append(["total", mw(total), "100.0%"])
    header = ["group", "mW", "share"]
    if args.compare:
        kinds = {row["instance"]: row for row in instances}
        other = collections.Counter()
        missing = 0
        for row in read_tsv(args.compare):
            own = kinds.get(row["instance"].replace("\\", ""))
            if own is None:
                missing += float(row["total_w"])
                continue
            joined = dict(own, internal_w=row["internal_w"], switching_w=row["switching_w"])
            for group, watts in group_of(joined).items():
                other[group] += watts
            other["leakage"] += float(row["leakage_w"])
        other_total = sum(other.values()) + missing
        header += ["compared", "difference"]
        for row, group in zip(rows, GROUPS + ["total"]):
            theirs = other_total if group == "total" else other[group]
            ours = total if group == "total" else groups[group]
            row += [mw(theirs), f"{(ours - theirs) * 1e3:+8.3f}"]
        if missing:
            lines.append(f"compared run: {missing * 1e3:.3f} mW on instances that this layout lacks")
    lines += table("Power by group", header, rows)
    if args.record:
        found = [row for row in read_csv(args.records) if row["name"] == args.record and row["figure"] == "power_mw"]
        if len(found) != 1:
            sys.exit(f"power breakdown: no power_mw of {args.record} in {args.records}")
        reference = float(found[0]["value"])
        lines.append(f"against the sign-off record of {args.record}, {reference:.3f} mW: {total * 1e3:.3f} mW, "
                     f"{100.0 * (total * 1e3 - reference) / reference:+.2f}%")
        lines.append("")

    # Units
    by_unit = collections.defaultdict(collections.Counter)
    for row in instances:
        unit = units.get(row["instance"], "top")
        for group, watts in group_of(row).items():
            by_unit[unit][group] += watts
        by_unit[unit]["leakage"] += float(row["leakage_w"])
    rows = []
    for unit in sorted(by_unit, key=lambda key: -sum(by_unit[key].values())):
        counts = by_unit[unit]
        rows.append([unit, mw(sum(counts.values()))] + [mw(counts[group]) for group in GROUPS])
    lines += table("Power by unit (mW)", ["unit", "total"] + [group.replace("register ", "reg. ") for group in GROUPS], rows)

    # Macros
    rates = macro_rates(read_tsv(report / "macros.tsv"))
    power = {row["instance"]: row for row in instances if row["kind"] == "macro"}
    rows = []
    for instance in sorted(power, key=lambda key: -float(power[key]["total_w"])):
        found = rates.get(instance, {})
        cells = []
        for access in ("A read", "A write", "B read", "B write"):
            if access in found:
                rate, exact = found[access]
                cells.append(f"{100.0 * rate:5.1f}%" + ("" if exact else " max"))
            else:
                cells.append("-")
        rows.append([instance, power[instance]["master"].replace("RM_IHPSG13_", ""),
                     mw(float(power[instance]["total_w"]))] + cells)
    lines += table("Macros, with the share of cycles in which each port reads or writes",
                   ["macro", "view", "mW", "A read", "A write", "B read", "B write"], rows)

    # Register banks
    banks = collections.defaultdict(lambda: [0, 0, 0.0, 0.0])
    for row in instances:
        if row["kind"] != "register":
            continue
        bank = banks[bank_of(row["instance"])]
        bank[0] += 1
        bank[1] += row["clock"] == "gated"
        bank[2] += float(row["q_toggles"]) if row["q_toggles"] != "-" else 0.0
        bank[3] += float(row["total_w"])
    rows = []
    for name in sorted(banks, key=lambda key: -banks[key][3])[:args.top]:
        flops, gated, toggles, watts = banks[name]
        rows.append([name, flops, gated, f"{toggles / flops:.4f}", mw(watts)])
    free = [bank for bank in banks.values() if bank[1] < bank[0]]
    lines += table(f"Register banks that draw most ({len(banks)} banks)",
                   ["bank", "flops", "gated", "Q toggles/cycle", "mW"], rows)
    free_flops = sum(row["kind"] == "register" and row["clock"] == "free" for row in instances)
    free_watts = sum(float(row["total_w"]) for row in instances if row["kind"] == "register" and row["clock"] == "free")
    gated_flops = sum(row["kind"] == "register" and row["clock"] == "gated" for row in instances)
    gated_watts = sum(float(row["total_w"]) for row in instances if row["kind"] == "register" and row["clock"] == "gated")
    lines.append(f"free-clock flops {free_flops} draw {free_watts * 1e3:.3f} mW in {len(free)} banks, "
                 f"gated flops {gated_flops} draw {gated_watts * 1e3:.3f} mW")
    lines.append("")

    # Nets, by the switching power of their driver
    nets = []
    for row in instances:
        outputs = [net for net in row["outputs"].split(",") if net]
        if len(outputs) == 1 and float(row["switching_w"]) > 0:
            nets.append((float(row["switching_w"]), outputs[0], row["instance"], row["kind"]))
    nets.sort(reverse=True)
    rows = [[net, driver, kind, units.get(driver, "top"), mw(watts)] for watts, net, driver, kind in nets[:args.top]]
    lines += table("Nets that draw most (switching power of the net and its loads)",
                   ["net", "driver", "kind", "unit", "mW"], rows)
    data = [item for item in nets if item[3] not in ("clock_buffer", "clock_gate")]
    rows = [[net, driver, kind, units.get(driver, "top"), mw(watts)] for watts, net, driver, kind in data[:args.top]]
    lines += table("Nets outside the clock network that draw most",
                   ["net", "driver", "kind", "unit", "mW"], rows)

    # Flops behind a gate by unit, and the clock tree
    clock_nets = read_tsv(report / "clock_nets.tsv")
    tree = collections.defaultdict(lambda: [0, 0, 0, 0, 0.0, 0.0])
    for row in instances:
        unit = units.get(row["instance"], "top")
        entry = tree[unit]
        if row["kind"] == "register":
            entry[0] += 1
            entry[1] += row["clock"] == "gated"
        elif row["kind"] == "clock_buffer":
            entry[2] += 1
        elif row["kind"] == "clock_gate":
            entry[3] += 1
        if row["kind"] in ("clock_buffer", "clock_gate"):
            entry[5] += float(row["total_w"])
    sources = collections.Counter()
    for row in clock_nets:
        tree[units.get(row["driver"], "top")][4] += float(row["wire_um"])
        sources[row["wire_source"]] += 1
    rows = []
    totals = [0, 0, 0, 0, 0.0, 0.0]
    for unit in sorted(tree, key=lambda key: -tree[key][0]):
        flops, gated, buffers, gates, wire, watts = tree[unit]
        if not (flops or buffers or gates or wire):
            continue
        totals = [a + b for a, b in zip(totals, tree[unit])]
        share = f"{100.0 * gated / flops:5.1f}%" if flops else "-"
        rows.append([unit, flops, gated, share, buffers, gates, f"{wire:.0f}", mw(watts)])
    rows.append(["total", totals[0], totals[1], f"{100.0 * totals[1] / max(1, totals[0]):5.1f}%",
                 totals[2], totals[3], f"{totals[4]:.0f}", mw(totals[5])])
    lines += table("Flops behind a clock gate and the clock tree, by unit",
                   ["unit", "flops", "gated", "share", "buffers", "gates", "wire um", "tree mW"], rows)
    lines.append("clock wire: " + ", ".join(f"{count} nets {source}" for source, count in sorted(sources.items())))

    text = "\n".join(lines) + "\n"
    (report / "breakdown.txt").write_text(text)
    print(text, end="")


if __name__ == "__main__":
    main()
