# Small PNG of a placed or routed layout from its DEF
# klayout -zz -rd def=LAYOUT.def -rd out=PICTURE.png -r scripts/layout_picture.py
import os
import sys

import klayout.db as db
import klayout.lay as lay

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
lefs = [
    os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef", "sg13g2_tech.lef"),
    os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
    os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_1P_512x64_c2_bm_bist.lef"),
    os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_2P_512x32_c2_bm_bist.lef"),
]
for path in lefs + [def_path := globals().get("def", "")]:
    if not path or not os.path.exists(path):
        sys.exit(f"layout_picture: missing input {path!r}")

options = db.LoadLayoutOptions()
config = db.LEFDEFReaderConfiguration()
config.lef_files = lefs
config.read_lef_with_def = False
options.lefdef_config = config

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(def_path, options, True)
view.max_hier()
view.zoom_fit()
view.save_image(out, 1600, 420)
if not os.path.exists(out) or os.path.getsize(out) == 0:
    sys.exit(f"layout_picture: no picture written to {out}")
