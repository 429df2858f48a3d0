# Bad input for the views check: a shape on the chip's TopMetal2
# target: nootka_gtc.gds
# expect: shapes on TopMetal2
import sys

import klayout.db as db

source, damaged = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.cell("nootka_gtc")
top.shapes(layout.layer(134, 0)).insert(db.DBox(100, 100, 110, 200))
layout.write(damaged)
