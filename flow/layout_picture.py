# Layout picture of a GDS: klayout -zz -r layout_picture.py -rd gds=FILE -rd png=FILE
import pya

# Cell density is drawn per bin in three shades, because single cells are far below a pixel.
# The supply stripes are drawn as outlines only, so that they do not hide what lies below.
BIN = 24.0
DENSITY_STEPS = [0.10, 0.35, 0.60]
DENSITY_COLOURS = [0xdce8f3, 0x9dbfdf, 0x5b8fc4]
MACRO_FILL = 0xf3d9a4
MACRO_FRAME = 0x9a5b00
TOP_METAL1 = (126, 0)
TOP_METAL1_PIN = (126, 2)
METAL5 = (67, 0)
STRAP_WIDTH = 1.9
STRAP_LENGTH = 50.0
WIDTH = 1200

source = pya.Layout()
source.read(gds)
top = source.top_cell()
dbu = source.dbu
outline = top.bbox()

picture = pya.Layout()
picture.dbu = dbu
cell = picture.create_cell(top.name)


def layer(number, name):
    return picture.layer(pya.LayerInfo(number, 0, name))


# Cell density
columns = int(outline.width() * dbu / BIN) + 1
rows = int(outline.height() * dbu / BIN) + 1
area = [[0.0] * columns for _ in range(rows)]
macro_layer = layer(2, "macros")
label_layer = layer(3, "labels")
for instance in top.each_inst():
    name = instance.cell.name
    box = instance.bbox()
    if name.startswith("RM_IHPSG13"):
        cell.shapes(macro_layer).insert(box)
        kind = "2P 512x32" if "_2P_" in name else "1P 256x64"
        label = pya.Text(kind, pya.Trans(box.center()))
        label.halign = pya.Text.HAlignCenter
        label.valign = pya.Text.VAlignCenter
        cell.shapes(label_layer).insert(label)
        continue
    if not name.startswith("sg13g2_") or name.startswith(("sg13g2_fill", "sg13g2_decap")):
        continue
    centre = box.center()
    column = int((centre.x - outline.left) * dbu / BIN)
    row = int((centre.y - outline.bottom) * dbu / BIN)
    area[row][column] += box.width() * box.height() * dbu * dbu

bin_area = BIN * BIN
density_layers = [layer(10 + step, "density %.2f" % level) for step, level in enumerate(DENSITY_STEPS)]
bin_size = int(round(BIN / dbu))
for row in range(rows):
    for column in range(columns):
        fraction = area[row][column] / bin_area
        step = sum(1 for level in DENSITY_STEPS if fraction >= level) - 1
        if step < 0:
            continue
        left = outline.left + column * bin_size
        bottom = outline.bottom + row * bin_size
        cell.shapes(density_layers[step]).insert(pya.Box(left, bottom, left + bin_size, bottom + bin_size))

# Supply grid: TopMetal1 stripes with the pin stripes apart, and the Metal5 straps
grid_layers = {}
for source_layer, target, keep_wires in ((TOP_METAL1, 20, False), (TOP_METAL1_PIN, 21, False), (METAL5, 22, True)):
    index = source.find_layer(*source_layer)
    target_layer = layer(target, "%d/%d" % source_layer)
    grid_layers[source_layer] = target_layer
    if index is None:
        continue
    for shape in top.shapes(index).each():
        box = shape.bbox()
        narrow = min(box.width(), box.height()) * dbu
        long = max(box.width(), box.height()) * dbu
        if keep_wires and (narrow < STRAP_WIDTH or long < STRAP_LENGTH):
            continue
        cell.shapes(target_layer).insert(box)

boundary_layer = layer(1, "boundary")
cell.shapes(boundary_layer).insert(outline)

# Drawing
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("default-text-size", "40")
view.set_config("text-color", "#5a3500")
view.show_layout(picture, False)
view.clear_layers()
view.max_hier_levels = 1


def draw(index, fill, frame, width=1, pattern=0, transparent=False):
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@1" % picture.get_info(index).layer
    properties.fill_color = fill
    properties.frame_color = frame
    properties.width = width
    properties.dither_pattern = pattern
    properties.transparent = transparent
    view.insert_layer(view.end_layers(), properties)


# 0 is solid, 1 is hollow in the default dither patterns
for step, index in enumerate(density_layers):
    draw(index, DENSITY_COLOURS[step], DENSITY_COLOURS[step], width=0)
draw(macro_layer, MACRO_FILL, MACRO_FRAME, width=2)
draw(grid_layers[METAL5], 0xd0d0d0, 0xd0d0d0, width=1, pattern=1)
draw(grid_layers[TOP_METAL1], 0xc03030, 0xc03030, width=1, pattern=1)
draw(grid_layers[TOP_METAL1_PIN], 0x9b1c9b, 0x9b1c9b, width=2, pattern=1)
draw(label_layer, MACRO_FRAME, MACRO_FRAME)
draw(boundary_layer, 0x000000, 0x000000, width=2, pattern=1)

view.zoom_box(outline.to_dtype(dbu).enlarged(10, 10))
height = int(round(WIDTH * (outline.height() + 20 / dbu) / (outline.width() + 20 / dbu)))
view.save_image(png, WIDTH, height)
