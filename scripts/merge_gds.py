"""Stream the finished DEF with the kit's cell and SRAM layouts into one GDS.

Run by KLayout: klayout -zz -rd in_def=DEF -rd top=NAME -rd out=GDS -r merge_gds.py
KLayout takes sys.exit with a message as success, so failures raise instead.
"""
import os
from pathlib import Path

import pya

kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "ihp-sg13g2"
macros = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist"]

# The flow reads the platform copy of the technology LEF, whose via rules
# the DEF names
lefs = [platform / "lef" / "sg13g2_tech.lef",
        kit / "sg13g2_stdcell" / "lef" / "sg13g2_stdcell.lef"]
lefs += [kit / "sg13g2_sram" / "lef" / f"{macro}.lef" for macro in macros]
layouts = [kit / "sg13g2_stdcell" / "gds" / "sg13g2_stdcell.gds"]
layouts += [kit / "sg13g2_sram" / "gds" / f"{macro}.gds" for macro in macros]
design = Path(in_def)
for path in lefs + layouts + [platform / "sg13g2.map", design]:
    if not path.is_file():
        raise RuntimeError(f"merge_gds: {path} is missing")

# LEF paths are absolute, so the vias survive wherever the DEF lies
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = str(platform / "sg13g2.map")
config.lef_files = [str(path) for path in lefs]
config.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(str(design), options)
top_cells = [cell for cell in layout.top_cells() if cell.name == top]
if not top_cells:
    raise RuntimeError(f"merge_gds: no cell {top} in {design}")

masters = [layout.cell(index).name for index in top_cells[0].each_child_cell()]

# Replace the LEF abstracts by the kit's layouts
for path in layouts:
    layout.read(str(path))

empty = [name for name in masters
         if layout.cell(name).is_empty() and not name.upper().startswith("VIA")]
if empty:
    raise RuntimeError(f"merge_gds: cells without layout: {' '.join(sorted(empty)[:10])}")

# Only the block and what it instantiates, not the rest of the libraries
save = pya.SaveLayoutOptions()
save.clear_cells()
save.select_cell(top_cells[0].cell_index())
layout.write(out, save)
print(f"merge_gds: wrote {out}")
