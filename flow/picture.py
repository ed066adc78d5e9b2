"""Writes a PNG of a placed or routed DEF, without fill: picture.py DEF PNG"""
import sys

import klayout.db as db
import klayout.lay as lay

platform = "/opt/orfs/flow/platforms/asap7"
lefs = [f"{platform}/lef/asap7_tech_1x_201209.lef"]
lefs += [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
lefs += [f"{platform}/lef/fakeram_256x128.lef"]

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.read_lef_with_def = False
config.lef_files = lefs
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (1000/0)"
config.produce_routing = False
config.produce_special_routing = False
config.produce_via_geometry = False
config.produce_obstructions = False
config.produce_pins = True
config.produce_labels = False
options.lefdef_config = config

# Macro sizes from the LEFs, since the DEF reader draws no cell outlines
sizes = {}
for path in lefs[1:]:
    macro = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = (float(words[1]), float(words[3]))

source = db.Layout()
source.read(sys.argv[1], options)
top = source.top_cell()
outline = source.find_layer(db.LayerInfo(1000, 0))

# Picture layers: outline, macros, cells by threshold voltage, pins
picture = db.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell("calvia_ppu")
styles = [("die", 0x000000, 1), ("SRAM", 0x808080, 0), ("LVT", 0x3060ff, 0),
          ("RVT", 0x20a040, 0), ("SLVT", 0xff3030, 0), ("tap", 0xc0c0c0, 0), ("pin", 0xff00ff, 0)]
layers = {name: picture.layer(index, 0) for index, (name, _, _) in enumerate(styles)}

for shape in top.shapes(outline).each():
    canvas.shapes(layers["die"]).insert(shape.polygon if shape.is_polygon() else shape.box)

for instance in top.each_inst():
    name = instance.cell.name
    if name not in sizes or name.startswith(("FILLER", "DECAP")):
        continue
    width, height = sizes[name]
    box = db.Box(0, 0, round(width / source.dbu), round(height / source.dbu)).transformed(instance.trans)
    if name.startswith("fakeram"):
        kind = "SRAM"
    elif name.startswith("TAPCELL"):
        kind = "tap"
    elif name.endswith("_SL"):
        kind = "SLVT"
    elif name.endswith("_R"):
        kind = "RVT"
    else:
        kind = "LVT"
    canvas.shapes(layers[kind]).insert(box)

for index in source.layer_indexes():
    info = source.get_info(index)
    if info.name in ("M4.PIN", "M5.PIN", "M6.PIN", "M7.PIN"):
        for shape in top.shapes(index).each():
            canvas.shapes(layers["pin"]).insert(shape.bbox().enlarged(400, 400))

view = lay.LayoutView()
view.show_layout(picture, False)
view.clear_layers()
for index, (name, color, hollow) in enumerate(styles):
    props = lay.LayerPropertiesNode()
    props.source = f"{index}/0@1"
    props.fill_color = color
    props.frame_color = color
    props.dither_pattern = 1 if hollow else 0
    props.width = 2 if hollow else 0
    view.insert_layer(view.end_layers(), props)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(sys.argv[2], 1200, 1200)
