# Layout picture of a GDS, about 800 pixels wide: klayout -zz -rd gds=FILE -rd png=FILE -r layout_picture.py
import os
import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")

view = pya.LayoutView()
view.load_layout(gds, False)
view.load_layer_props(os.path.join(platform, "sg13g2.lyp"))
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")

# Cell interiors at this scale are noise: show the top's wiring and the cells' outlines, without
# the Metal1 rails that would cover everything else
view.max_hier_levels = 1
layer = view.begin_layers()
while not layer.at_end():
    if layer.current().source_layer == 8:
        layer.current().visible = False
    layer.next()

box = view.cellview(0).cell.dbbox()
width = 800
height = int(round(width * box.height() / box.width()))
view.zoom_box(box)
view.save_image(png, width, height)
