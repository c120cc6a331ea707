import sys

import klayout.db as db
import klayout.lay as lay

gds, lyp, png = sys.argv[1:4]
width = int(sys.argv[4]) if len(sys.argv) > 4 else 1200

# GRID LAYERS
# TopMetal1 and TopMetal2 carry only the supply grid, and the partition's
# Metal5 straps cover the banks, so those three are left out.
hidden = {(126, 0), (134, 0), (67, 0)}

view = lay.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(lyp)
for layer in view.each_layer():
    if (layer.source_layer, layer.source_datatype) in hidden:
        layer.visible = False
view.max_hier()
box = view.active_cellview().layout().top_cell().dbbox()
height = int(width * box.height() / box.width())
view.resize(width, height)
view.zoom_box(box)
view.save_image(png, width, height)
print(f"{png}: {width} x {height} pixels")
