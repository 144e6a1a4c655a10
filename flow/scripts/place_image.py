# usage: klayout -zz -r place_image.py -rd design=DESIGN.def -rd lefs="A.lef B.lef" -rd image=PICTURE.png
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(design, options, True)
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")

# the top cell's outline is the die, drawn as a frame only
cellview = view.active_cellview()
layout = cellview.layout()
outline = layout.find_layer("OUTLINE")
die = layout.insert_layer(pya.LayerInfo("DIE"))
for shape in cellview.cell.shapes(outline).each():
    cellview.cell.shapes(die).insert(shape.dbox)
cellview.cell.shapes(outline).clear()
view.add_missing_layers()

# cells and macros in grey, pins in blue
colors = {"DIE": 0x000000, "OUTLINE": 0xa0a0a0, "M4.PIN": 0x2040ff, "M5.PIN": 0x2040ff}
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current().dup()
    name = properties.source_name
    properties.visible = name in colors
    if name in colors:
        properties.fill_color = colors[name]
        properties.frame_color = colors[name]
        properties.dither_pattern = 1 if name == "DIE" else 0
    view.set_layer_properties(layers, properties)
    layers.next()

view.max_hier()
view.zoom_fit()
box = cellview.cell.dbbox()
scale = 800 / max(box.width(), box.height())
view.save_image(image, int(scale * box.width()), int(scale * box.height()))
