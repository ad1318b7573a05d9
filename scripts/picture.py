# ===========================================================================
#  picture.py               placement picture of a routed tile
# ===========================================================================
# Usage: $PYTHON_EXE scripts/picture.py LAYOUT.gds OUT.png [SIZE]
# Draws the cells' outlines and the SRAMs on a plain background, without
# the wiring, as a small picture for the run records.
import sys

import klayout.lay as lay

layout_file, out_file = sys.argv[1], sys.argv[2]
size = int(sys.argv[3]) if len(sys.argv) > 3 else 640

view = lay.LayoutView()
view.load_layout(layout_file, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Cell outlines only: the boundary layer and the SRAMs' own shapes
keep = {(235, 5), (0, 0)}
layout = view.cellview(0).layout()
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    info = layout.get_info(node.layer_index())
    node.visible = (info.layer, info.datatype) in keep or info.layer == 100
    view.set_layer_properties(iterator, node)
    iterator.next()

view.zoom_fit()
view.save_image(out_file, size, size)
