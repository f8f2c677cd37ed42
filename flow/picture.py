# ============================================================================
# picture.py : picture of a level's merged GDS
# ============================================================================

import os
import sys

import klayout.lay as lay

level = os.environ["LEVEL"]
stage = os.environ.get("STAGE", "eco")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
gds = os.path.join("build", level, f"{stage}.gds")
png = os.path.join("build", level, f"{stage}_gds.png")
if not os.path.isfile(gds):
    sys.exit(f"picture: no {gds}")

# The partitions of the top are drawn from their own GDS, so the picture
# shows every level's cells and wires.
# Signal metal M2 to M6 only, because the supply straps above would cover
# everything.
shown = {"M2", "M3", "M4", "M5", "M6"}
view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.load_layout(gds, True)
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
layer = view.begin_layers()
while not layer.at_end():
    props = layer.current()
    words = props.name.split()
    props.visible = len(words) >= 4 and words[3] in shown and words[4] == "drawing"
    view.set_layer_properties(layer, props)
    layer.next()
view.max_hier()
box = view.active_cellview().cell.dbbox()
view.zoom_box(box)
view.save_image(png, 800, int(800 * box.height() / box.width()))
print(f"picture: {png}")
