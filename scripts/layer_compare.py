#!/usr/bin/env python3
"""Wires and vias of two DEFs of one design compared layer by layer, for the masks an ECO may change."""

import argparse
import collections
import re
import sys

POINT = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)")


def via_layers(name):
    """Bottom metal, cut and top metal of a via by its name."""
    found = re.match(r"(?i)via(\d)", name)
    if found:
        level = int(found.group(1))
        top = f"Metal{level + 1}" if level < 5 else "TopMetal1"
        return [f"Metal{level}", f"Via{level}", top]
    found = re.match(r"(?i)topvia(\d)", name)
    if found:
        level = int(found.group(1))
        return ["Metal5" if level == 1 else "TopMetal1", f"TopVia{level}", f"TopMetal{level}"]
    return []


def elements(path):
    """Each net's wires and vias, by layer, and the special nets' text."""
    result = collections.defaultdict(lambda: collections.defaultdict(set))
    special = []
    section, net = None, None
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("NETS", "SPECIALNETS", "VIAS"):
                    section = words[0]
                continue
            if words[:2] == ["END", section]:
                section = None
                continue
            if section in ("SPECIALNETS", "VIAS"):
                special.append(line)
                continue
            if words[0] == "-":
                net = words[1]
                continue
            if words[0] == "+" and len(words) > 1 and words[1] in ("ROUTED", "FIXED", "COVER"):
                words = words[2:]
            elif words[0] == "NEW":
                words = words[1:]
            else:
                continue
            layer = words[0]
            text = " ".join(words[1:]).rstrip(" ;")
            points = POINT.findall(text.split("RECT")[0])
            rest = POINT.sub("", text).split()
            if "RECT" in text:
                result[net][layer].add(("rect", text))
            elif len(points) >= 2:
                result[net][layer].add(("wire", tuple(points)))
            for word in rest:
                if re.match(r"(?i)(top)?via\d", word):
                    for via_layer in via_layers(word):
                        result[net][via_layer].add(("via", word, points[-1] if points else None))
    return result, special


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--allowed", nargs="+", required=True, help="layers that may change")
    args = parser.parse_args()

    start, start_special = elements(args.start)
    final, final_special = elements(args.final)
    # A net renamed with a suffix is listed under its old name
    for name in [name for name in final if name not in start and name.endswith("_net") and name[:-4] in start
                 and name[:-4] not in final]:
        final[name[:-4]] = final.pop(name)

    # A mask is its shapes, whatever net they belong to, so a renamed net
    # changes no layer; the nets are listed for the record
    shapes = {}
    for label, design in (("start", start), ("final", final)):
        counts = collections.defaultdict(collections.Counter)
        for net, layers in design.items():
            for layer, items in layers.items():
                counts[layer].update(items)
        shapes[label] = counts
    changed = collections.defaultdict(set)
    for net in set(start) | set(final):
        for layer in set(start.get(net, {})) | set(final.get(net, {})):
            if start.get(net, {}).get(layer, set()) != final.get(net, {}).get(layer, set()):
                changed[layer].add(net)
    print(f"layer_compare: {args.final} against {args.start}")
    faults = []
    for layer in sorted(set(shapes["start"]) | set(shapes["final"])):
        before, after = shapes["start"].get(layer, collections.Counter()), shapes["final"].get(layer, collections.Counter())
        if before == after:
            continue
        nets = sorted(changed[layer])
        held = layer not in args.allowed
        if held:
            faults.append(layer)
        print(f"  {layer:10s} {sum((after - before).values()):6d} shapes added, {sum((before - after).values()):6d} removed, "
              f"on {len(nets)} nets{' (held)' if held else ''}: {' '.join(nets[:6])}{' ...' if len(nets) > 6 else ''}")
    layers = [layer for layer in sorted(shapes["final"]) if shapes["start"].get(layer) != shapes["final"].get(layer)]
    if start_special != final_special:
        faults.append("special nets and vias")
        print("  special nets or the via definitions differ")
    if faults:
        sys.exit(f"layer_compare: FAIL wires changed on held layers: {', '.join(faults)}")
    print(f"layer_compare: PASS only {', '.join(layers) or 'no layer'} changed, all of them allowed")


if __name__ == "__main__":
    main()
