# usage: klayout -zz -r final_image.py -rd design=DESIGN.def -rd lefs="A.lef B.lef" -rd image=PICTURE.png
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.special_routing_suffix = ".SUPPLY"
options.lefdef_config.special_routing_datatype = 10

view = pya.LayoutView()
view.load_layout(design, options, True)
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("grid-visible", "false")

# macros as frames on a layer of their own; the standard cells, far smaller, are dropped
cellview = view.active_cellview()
layout = cellview.layout()
frames = layout.insert_layer(pya.LayerInfo("MACRO"))
for instance in cellview.cell.each_inst():
    box = instance.dbbox()
    if box.area() > 50:
        cellview.cell.shapes(frames).insert(box)
cellview.cell.clear_insts()
view.add_missing_layers()

# routing layers from blue up to red; cells, vias and pins are left out
colors = {
    "M2": 0x9ab8e8,
    "M3": 0x7fc97f,
    "M4": 0xf0c050,
    "M5": 0xf08040,
    "M6": 0xc02020,
    "MACRO": 0x000000,
}
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current().dup()
    name = properties.source_name
    properties.visible = name in colors
    if name in colors:
        properties.fill_color = colors[name]
        properties.frame_color = colors[name]
        properties.dither_pattern = 1 if name == "MACRO" else 0
    view.set_layer_properties(layers, properties)
    layers.next()

view.max_hier_levels = 1
view.zoom_fit()
box = cellview.cell.dbbox()
scale = 800 / max(box.width(), box.height())
view.save_image(image, int(scale * box.width()), int(scale * box.height()))
