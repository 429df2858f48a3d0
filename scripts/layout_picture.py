"""Picture of a placed or routed layout: macros, cells by unit and the clock trunk

$PYTHON_EXE scripts/layout_picture.py --def LAYOUT.def --out PICTURE.png [--mark CHANGES --window X0,Y0,X1,Y1] [--islands]
"""
import argparse
import collections
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

BLOCK_PORTS = ("clk", "ring_clk")
TRUNK_LAYERS = ("Metal4", "Metal5")
WIDTH_PX = 1600

# Units west to east as the data flows, then the rest
UNITS = [
    ("u_stream_in", "#1f77b4"),
    ("u_line_control", "#aec7e8"),
    ("u_correlator", "#ff7f0e"),
    ("u_accumulator", "#d62728"),
    ("u_normalizer", "#9467bd"),
    ("u_smoother", "#2ca02c"),
    ("u_warp", "#17becf"),
    ("u_judge", "#e377c2"),
    ("u_ring", "#bcbd22"),
    ("SRAM wrappers", "#8c564b"),
    ("clock tree", "#404040"),
    ("other", "#c8c8c8"),
    ("spare cells", "#ff0000"),
]
COLOURS = dict(UNITS)

# Nets this large (clock, reset, enables) say nothing about where a cell belongs
LOCAL_NET_PINS = 16


def fail(message):
    sys.exit(f"layout_picture: {message}")


def read_lef(path, sizes, outputs):
    macro = pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                outputs[macro] = set()
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                outputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = pin = None


def def_statements(lines, start, end):
    """Statements of a DEF section, each as a list of words"""
    statement = []
    for line in lines[start:end]:
        statement.extend(line.split())
        if statement and statement[-1] == ";":
            yield statement
            statement = []


def read_def(path):
    with open(path) as layout:
        lines = layout.read().split("\n")
    marks = {}
    for index, line in enumerate(lines):
        words = line.split()
        if words and words[0] in ("UNITS", "DIEAREA", "COMPONENTS", "PINS", "NETS", "END"):
            if words[0] == "END" and len(words) > 1:
                marks.setdefault("END " + words[1], index)
            elif words[0] != "END":
                marks.setdefault(words[0], index)
    for key in ("UNITS", "DIEAREA", "COMPONENTS", "END COMPONENTS", "PINS", "END PINS", "NETS", "END NETS"):
        if key not in marks:
            fail(f"{path} has no {key}")
    dbu = float(lines[marks["UNITS"]].split()[3])
    numbers = [float(word) for word in re.findall(r"-?\d+", lines[marks["DIEAREA"]])]
    die = [value / dbu for value in numbers[:4]]

    components = {}
    for words in def_statements(lines, marks["COMPONENTS"] + 1, marks["END COMPONENTS"]):
        if words[0] != "-":
            continue
        name, master = words[1], words[2]
        place = next((i for i, word in enumerate(words) if word in ("PLACED", "FIXED", "FIRM")), None)
        if place is None:
            continue
        x, y = float(words[place + 2]) / dbu, float(words[place + 3]) / dbu
        components[name] = (master, x, y, words[place + 5])

    ports = {}
    for words in def_statements(lines, marks["PINS"] + 1, marks["END PINS"]):
        if words[0] == "-" and "NET" in words:
            ports[words[1]] = words[words.index("NET") + 1]

    nets = {}
    wires = {}
    for words in def_statements(lines, marks["NETS"] + 1, marks["END NETS"]):
        if words[0] != "-":
            continue
        pins = []
        index = 2
        while index < len(words) and words[index] == "(":
            pins.append((words[index + 1], words[index + 2]))
            index += 4
        nets[words[1]] = pins
        if "ROUTED" in words:
            wires[words[1]] = words[index:]
    return dbu, die, components, ports, nets, wires


def is_repeater(master):
    return re.fullmatch(r"sg13g2_(buf|inv)_\d+", master) is not None


def is_clock_gate(master):
    return re.fullmatch(r"sg13g2_s?lgcp_\d+", master) is not None


def clock_trunk(ports, components, nets, outputs):
    """Trunk nets by the clock trunk report's rule: from a clock port through
    buffers, inverters and clock gates, every net that reaches no register
    or macro clock pin. Also returns the clock tree's cells."""
    by_pin = collections.defaultdict(list)
    for net, pins in nets.items():
        for inst, pin in pins:
            by_pin[inst].append((pin, net))
    pending = [ports[port] for port in BLOCK_PORTS if port in ports]
    seen, trunk, cells = set(), set(), set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        leaf = False
        for inst, pin in nets.get(net, []):
            if inst == "PIN" or inst not in components:
                continue
            master = components[inst][0]
            if pin in outputs.get(master, ()):
                continue
            if is_repeater(master) or (is_clock_gate(master) and pin == "CLK"):
                cells.add(inst)
                for other_pin, other_net in by_pin[inst]:
                    if other_pin in outputs.get(master, ()):
                        pending.append(other_net)
            elif not is_clock_gate(master):
                leaf = True
        if not leaf:
            trunk.add(net)
    return trunk, cells, seen


def unit_of_name(name):
    """Unit from the first level of a hierarchical name, or None"""
    if name.startswith("spare_"):
        return "spare cells"
    if "." not in name:
        return None
    top = name.split(".", 1)[0]
    if re.fullmatch(r"u_\w+_sram\d*", top):
        return "SRAM wrappers"
    return top if top in COLOURS else "other"


def assign_units(components, nets, clock_cells, clock_nets, macros):
    """A cell without a hierarchical name takes the unit most common among
    the cells that share a small net with it. Cells next to named ones are
    settled first, then the next ring outward, until nothing changes."""
    units = {}
    for name in components:
        if name in macros:
            continue
        if name in clock_cells:
            units[name] = "clock tree"
        else:
            unit = unit_of_name(name)
            if unit:
                units[name] = unit
    neighbours = collections.defaultdict(set)
    for net, pins in nets.items():
        if net in clock_nets or len(pins) > LOCAL_NET_PINS:
            continue
        cells = [inst for inst, _ in pins if inst in components and inst not in macros]
        for cell in cells:
            neighbours[cell].update(other for other in cells if other != cell)
    open_cells = [name for name in components if name not in units and name not in macros]
    while open_cells:
        settled = {}
        for name in open_cells:
            votes = collections.Counter(
                units[other] for other in neighbours[name]
                if units.get(other) not in (None, "clock tree", "other"))
            if votes:
                settled[name] = sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0]
        if not settled:
            break
        units.update(settled)
        open_cells = [name for name in open_cells if name not in settled]
    for name in open_cells:
        units[name] = "other"
    return units


def trunk_segments(words, dbu):
    """Straight wire pieces of a routed DEF net on the trunk layers"""
    layer, last = None, None
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "NEW"):
            layer, last = words[index + 1], None
            index += 2
            continue
        if word == "(":
            close = words.index(")", index)
            coordinates = words[index + 1:close]
            x = last[0] if coordinates[0] == "*" else float(coordinates[0]) / dbu
            y = last[1] if coordinates[1] == "*" else float(coordinates[1]) / dbu
            if last is not None and layer in TRUNK_LAYERS and (x, y) != last:
                yield layer, last, (x, y)
            last = (x, y)
            index = close + 1
            continue
        if word in ("RECT", "VIRTUAL"):
            close = words.index(")", index)
            index = close + 1
            continue
        index += 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--mark", help="ECO change list; its added cells are drawn in red and framed")
    parser.add_argument("--window", help="x0,y0,x1,y1 in um, or 'marked' for the marked cells and "
                        "30 um round them: draw only this part of the die")
    parser.add_argument("--islands", action="store_true", help="frame each island of spare cells")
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
    if not components:
        fail(f"no placed instances in {args.layout}")
    missing = {master for master, *_ in components.values() if master not in sizes}
    if missing:
        fail(f"no LEF size for {sorted(missing)[:5]}")

    macros = {name for name, (master, *_) in components.items() if master.startswith("RM_IHPSG13")}
    marked = set()
    if args.mark:
        if not os.path.exists(args.mark):
            fail(f"missing input {args.mark}")
        with open(args.mark) as changes:
            marked = {line.split()[1] for line in changes if line.startswith("added ")}
        missing = marked - set(components)
        if not marked or missing:
            fail(f"{len(missing)} of {len(marked)} marked cells are not in the layout")
    trunk, clock_cells, clock_nets = clock_trunk(ports, components, nets, outputs)
    if not trunk:
        fail("no clock trunk nets found")
    units = assign_units(components, nets, clock_cells, clock_nets, macros)
    counts = collections.Counter(units.values())

    # Shapes, one layer for each unit
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layer_of = {unit: layout.layer(number + 1, 0) for number, (unit, _) in enumerate(UNITS)}
    die_layer = layout.layer(100, 0)
    macro_layer = layout.layer(101, 0)
    trunk_layer = layout.layer(102, 0)
    text_layer = layout.layer(103, 0)
    mark_layer = layout.layer(104, 0)
    frame_layer = layout.layer(105, 0)

    width, height = die[2] - die[0], die[3] - die[1]
    top.shapes(die_layer).insert(db.DBox(*die))
    for name, (master, x, y, orient) in components.items():
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        box = db.DBox(x, y, x + w, y + h)
        if name in macros:
            top.shapes(macro_layer).insert(box)
            label = db.DText(name, db.DTrans(db.DVector(box.center().x, box.center().y)))
            label.halign, label.valign = db.HAlign.HAlignCenter, db.VAlign.VAlignCenter
            top.shapes(text_layer).insert(label)
        else:
            top.shapes(layer_of[units[name]]).insert(box)
        if name in marked:
            top.shapes(mark_layer).insert(box)

    drawn_width = width
    if args.window == "marked":
        area = db.DBox()
        for shape in top.shapes(mark_layer).each():
            area += shape.dbox
        if area.empty():
            fail("no marked cells to frame the window")
        x0, y0, x1, y1 = area.left - 30, area.bottom - 30, area.right + 30, area.top + 30
        drawn_width = x1 - x0
    elif args.window:
        x0, y0, x1, y1 = (float(value) for value in args.window.split(","))
        drawn_width = x1 - x0
    trunk_width = 0.0011 * drawn_width
    pieces = 0
    for net in trunk:
        for layer, start, end in trunk_segments(wires.get(net, []), dbu):
            top.shapes(trunk_layer).insert(db.DPath([db.DPoint(*start), db.DPoint(*end)], trunk_width))
            pieces += 1
    if pieces == 0:
        fail("the clock trunk has no wire on " + " or ".join(TRUNK_LAYERS))

    # Frame around the changed cells, large enough to see on the whole die
    if marked:
        area = db.DBox()
        for shape in top.shapes(mark_layer).each():
            area += shape.dbox
        margin = 0.01 * drawn_width
        frame = area.enlarged(margin, margin)
        top.shapes(frame_layer).insert(db.DPath([frame.p1, db.DPoint(frame.right, frame.bottom), frame.p2,
                                                 db.DPoint(frame.left, frame.top), frame.p1], 0.002 * drawn_width))
        label = db.DText(f"ECO ({len(marked)} cells)", db.DTrans(db.DVector(frame.right, frame.top)))
        top.shapes(text_layer).insert(label)

    # A frame round each island of spare cells (spare_ISLAND_...)
    islands = collections.defaultdict(db.DBox)
    if args.islands:
        for name, (master, x, y, orient) in components.items():
            if name.startswith("spare_"):
                w, h = sizes[master]
                islands[name.split("_")[1]] += db.DBox(x, y, x + w, y + h)
        if not islands:
            fail("no spare cells to frame")
        margin = 0.004 * drawn_width
        for area in islands.values():
            frame = area.enlarged(margin, margin)
            top.shapes(frame_layer).insert(db.DPath([frame.p1, db.DPoint(frame.right, frame.bottom), frame.p2,
                                                     db.DPoint(frame.left, frame.top), frame.p1], 0.0015 * drawn_width))

    # Legend under the die, two rows
    swatch = 0.012 * width
    pitch = width / 7.0
    legend = [(unit, colour) for unit, colour in UNITS if counts[unit] > 0] + [("clock trunk", None)]
    for index, (unit, _) in enumerate(legend):
        x = die[0] + (index % 7) * pitch
        y = die[1] - (0.08 + 0.07 * (index // 7)) * height
        box = db.DBox(x, y, x + swatch, y + swatch)
        if unit == "clock trunk":
            top.shapes(trunk_layer).insert(db.DPath([db.DPoint(x, y + swatch / 2), db.DPoint(x + swatch, y + swatch / 2)], 3 * trunk_width))
        else:
            top.shapes(layer_of[unit]).insert(box)
        text = unit if unit == "clock trunk" else f"{unit} ({counts[unit]:,})"
        if unit == "spare cells" and islands:
            text = f"spares ({len(islands)} islands)"
        label = db.DText(text, db.DTrans(db.DVector(x + 1.5 * swatch, y + swatch / 2)))
        label.valign = db.VAlign.VAlignCenter
        top.shapes(text_layer).insert(label)

    # View
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-color", "#000000")
    view.set_config("text-font", "0")
    view.set_config("markers-visible", "false")
    view.set_config("text-point-mode", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().cell("picture").cell_index(), index)

    def show(layer_index, fill, frame, pattern=0, width_px=1):
        properties = lay.LayerPropertiesNode()
        info = layout.get_info(layer_index)
        properties.source = f"{info.layer}/{info.datatype}@1"
        properties.fill_color = int(fill.lstrip("#"), 16) if fill else 0xffffff
        properties.frame_color = int(frame.lstrip("#"), 16)
        properties.dither_pattern = pattern
        properties.width = width_px
        properties.transparent = False
        view.insert_layer(view.end_layers(), properties)

    show(die_layer, None, "#000000", pattern=1)
    show(macro_layer, "#e8e8e8", "#606060", pattern=0)
    for unit, colour in UNITS:
        show(layer_of[unit], colour, colour)
    show(trunk_layer, "#000000", "#000000")
    show(mark_layer, "#ff0000", "#ff0000")
    show(frame_layer, "#ff0000", "#ff0000")
    show(text_layer, None, "#000000", pattern=1)

    view.max_hier()
    full = top.dbbox()
    if args.window:
        full = db.DBox(x0, y0, x1, y1)
    view.zoom_box(full.enlarged(0.01 * drawn_width, 0.01 * drawn_width))
    height_px = int(WIDTH_PX * (full.height() + 0.02 * drawn_width) / (full.width() + 0.02 * drawn_width))
    view.save_image(args.out, WIDTH_PX, height_px)
    if not os.path.exists(args.out) or os.path.getsize(args.out) == 0:
        fail(f"no picture written to {args.out}")
    print(f"layout_picture: {len(components)} instances, {len(macros)} macros, "
          f"{len(trunk)} trunk nets in {pieces} pieces, {args.out} {WIDTH_PX}x{height_px}")
    for unit, _ in UNITS:
        print(f"  {unit:16s} {counts[unit]:7d}")


if __name__ == "__main__":
    main()
