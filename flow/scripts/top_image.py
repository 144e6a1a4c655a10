# usage: klayout -zz -r top_image.py -rd design=DESIGN.def -rd lefs="A.lef B.lef" -rd image=PICTURE.png [-rd heatmap=USAGE.csv]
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
view.set_config("grid-visible", "false")
cellview = view.active_cellview()
layout = cellview.layout()
top = cellview.cell

# die, macros and partitions as frames, standard cells as boxes
die = layout.insert_layer(pya.LayerInfo("DIE"))
macros = layout.insert_layer(pya.LayerInfo("MACROS"))
cells = layout.insert_layer(pya.LayerInfo("CELLS"))
outline = layout.find_layer("OUTLINE")
for shape in top.shapes(outline).each():
    top.shapes(die).insert(shape.dbox)
for instance in top.each_inst():
    # vias of the power grid are instances too, but have no outline
    if instance.cell.bbox_per_layer(outline).empty():
        continue
    box = instance.dbbox()
    top.shapes(macros if box.width() > 5.0 else cells).insert(box)

# busiest layer of each gcell, in four bands from half of the capacity up
bands = [(0.5, "USE50", 0xffe680), (0.7, "USE70", 0xffa040), (0.85, "USE85", 0xff3020), (1.0, "OVER", 0x9000a0)]
colors = {"DIE": 0x000000, "MACROS": 0x404040}
if "heatmap" in globals():
    targets = [(low, layout.insert_layer(pya.LayerInfo(name))) for low, name, _ in bands]
    colors.update({name: color for _, name, color in bands})
    with open(heatmap) as rows:
        next(rows)
        for row in rows:
            x0, y0, x1, y1, usage = map(float, row.split(","))
            band = [layer for low, layer in targets if usage >= low]
            if band:
                top.shapes(band[-1]).insert(pya.DBox(x0, y0, x1, y1))
else:
    colors.update({"CELLS": 0x8090a0})
view.add_missing_layers()

layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current().dup()
    name = properties.source_name
    properties.visible = name in colors
    if name in colors:
        properties.fill_color = colors[name]
        properties.frame_color = colors[name]
        properties.dither_pattern = 1 if name in ("DIE", "MACROS") else 0
        properties.width = 2 if name == "MACROS" else 1
    view.set_layer_properties(layers, properties)
    layers.next()

view.max_hier()
view.zoom_fit()
box = top.dbbox()
scale = 900 / max(box.width(), box.height())
view.save_image(image, int(scale * box.width()), int(scale * box.height()))
