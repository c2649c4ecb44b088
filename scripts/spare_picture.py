# =====================================================================
# spare_picture.py  PNG picture of a layout with its spare groups marked
# =====================================================================
# Run as: klayout -zz -r scripts/spare_picture.py -rd def_file=FILE -rd png_file=FILE
# As scripts/layout_picture.py, and each spare group (instances named
# spare_cCC_rR_...) drawn as a red box 1 um larger than its cells.

import glob
import os
import re

import klayout.db as db
import klayout.lay as lay

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
lefs = [os.path.join(platform, "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += [os.path.join(platform, "fakeram_256x64.lef")]

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.produce_regions = True
options.lefdef_config.instance_property_name = "name"

view = lay.LayoutView()
index = view.load_layout(def_file, options, True)
layout = view.cellview(index).layout()
top = layout.top_cell()

groups = {}
for inst in top.each_inst():
    name = inst.property("name")
    match = re.match(r"(spare_c\d+_r\d+)_", str(name)) if name is not None else None
    if match:
        key = match.group(1)
        groups[key] = groups[key] + inst.bbox() if key in groups else inst.bbox()
if not groups:
    raise RuntimeError("no spare instances in " + def_file)
marker = layout.layer(db.LayerInfo(1000, 0, "spares"))
margin = int(round(1.0 / layout.dbu))
for box in groups.values():
    top.shapes(marker).insert(box.enlarged(margin, margin))
view.add_missing_layers()
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Power straps above M7 hide the cells, so only lower layers are drawn.
hidden = ("M8", "M9", "V7", "V8", "Pad")
layer = view.begin_layers()
while not layer.at_end():
    props = layer.current()
    if any(props.source.startswith(name) for name in hidden):
        props.visible = False
        view.set_layer_properties(layer, props)
    if props.source.startswith("spares"):
        props.fill_color = 0xff0000
        props.frame_color = 0xff0000
        props.dither_pattern = 0
        props.width = 2
        view.set_layer_properties(layer, props)
    layer.next()

view.zoom_fit()
view.save_image(png_file, 900, 600)
print(f"spare_picture: {len(groups)} groups marked, {png_file}")
