# Layout picture from a DEF: klayout -zz -rd def_file=X.def -rd png=X.png -r flow/picture.py
# With -rd markers=REPORT, the boxes of a global-route congestion report are drawn on top.
import os
import re
import pya

platform = os.environ["FLOW_HOME"] + "/platforms/asap7"
width = int(globals().get("width", "1500"))
height = int(globals().get("height", "1000"))

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [
    platform + "/lef/asap7_tech_1x_201209.lef",
    platform + "/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    platform + "/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    platform + "/lef/fakeram7_256x256.lef",
    platform + "/lef/fakeram_256x64.lef",
]
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_placement_blockages = True
config.placement_blockage_layer = "PLACEMENT_BLK (236/0)"
config.produce_regions = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (235/0)"
config.instance_property_name = "name"
source = pya.Layout()
source.read(def_file, options)
top = source.top_cell()

# Drawing layers, in painting order
kinds = [
    ("die", 0xffffff, 0x000000, 1),
    ("logic", 0xb8c4d0, 0xb8c4d0, 0),
    ("buffer", 0xf0b030, 0xf0b030, 0),
    ("clock", 0x20a040, 0x20a040, 0),
    ("register", 0xd04040, 0xd04040, 0),
    ("macro", 0x3060c0, 0x203880, 0),
    ("blockage", 0xffffff, 0x806000, 5),
    ("congestion", 0xff00ff, 0xff00ff, 0),
]
picture = pya.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell("picture")
layers = {name: picture.layer(index, 0) for index, (name, *_) in enumerate(kinds)}

canvas.shapes(layers["die"]).insert(top.bbox())
for instance in top.each_inst():
    name = instance.cell.name
    box = instance.bbox()
    if name.startswith("fakeram"):
        kind = "macro"
    elif name.startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    elif name.startswith(("DFF", "SDF", "ICG")):
        kind = "register"
    elif str(instance.property("name")).startswith("clk"):
        kind = "clock"
    elif name.startswith(("BUF", "HB")):
        kind = "buffer"
    else:
        kind = "logic"
    canvas.shapes(layers[kind]).insert(box)
blockage = source.find_layer(pya.LayerInfo("PLACEMENT_BLK"))
if blockage is not None:
    for shape in top.shapes(blockage).each():
        canvas.shapes(layers["blockage"]).insert(shape.polygon)

if "markers" in globals():
    for x0, y0, x1, y1 in re.findall(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", open(markers).read()):
        box = pya.DBox(float(x0), float(y0), float(x1), float(y1))
        canvas.shapes(layers["congestion"]).insert(box.to_itype(picture.dbu))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(picture)
view.select_cell(view.cellview(index).layout().cell("picture").cell_index(), index)
for number, (name, fill, frame, dither) in enumerate(kinds):
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/0@{index + 1}"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = dither
    node.width = 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(png, width, height)
