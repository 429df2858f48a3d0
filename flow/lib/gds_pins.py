# Pin shapes of the block's ports on the datatypes that the kit's decks read
# klayout -zz -rd gds=LAYOUT.gds -rd top=NAME -r gds_pins.py
import sys

import klayout.db as db

# Metal layers: drawing, pin and label datatypes of the kit's layer map
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126}
DRAWING, PIN, LABEL = 0, 2, 25

layout = db.Layout()
layout.read(gds)
cell = layout.cell(top)
if cell is None:
    raise RuntimeError(f"gds_pins: no cell {top} in {gds}")

labelled = 0
copied = 0
missing = []
for name, number in METALS.items():
    label_layer = layout.find_layer(number, LABEL)
    if label_layer is None:
        continue
    drawing = db.Region(cell.begin_shapes_rec(layout.layer(number, DRAWING)))
    pin_layer = layout.layer(number, PIN)
    pins = db.Region(cell.shapes(pin_layer))
    for shape in cell.shapes(label_layer).each():
        if not shape.is_text():
            continue
        labelled += 1
        point = shape.text.trans.disp
        spot = db.Region(db.Box(point.x - 1, point.y - 1, point.x + 1, point.y + 1))
        if not (pins & spot).is_empty():
            continue
        # A label without its pin shape takes the drawn metal under it
        under = drawing.interacting(spot)
        if under.is_empty():
            missing.append(f"{shape.text.string} on {name}")
            continue
        cell.shapes(pin_layer).insert(under.merged())
        copied += 1

if labelled == 0:
    raise RuntimeError(f"gds_pins: {top} has no pin labels")
if missing:
    raise RuntimeError(f"gds_pins: labels without metal: {', '.join(missing[:10])}")
if copied:
    layout.write(gds)
print(f"gds_pins: {labelled} labels, {copied} pin shapes added")
sys.stdout.flush()
