# =====================================================================
# eco_picture.py  PNG picture of a metal-only change
# =====================================================================
# Run as: klayout -zz -r scripts/eco_picture.py -rd def_file=FILE
#   -rd used_file=used_spares.tsv -rd nets_file=nets.txt -rd png_file=FILE
# As scripts/spare_picture.py, with the spare groups framed in red, the
# used spares filled in blue and the wires of the changed nets drawn in
# magenta over the lower layers.

import glob
import os
import re

import klayout.db as db
import klayout.lay as lay

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
lefs = [os.path.join(platform, "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += [os.path.join(platform, "fakeram_256x64.lef")]

used = set()
with open(used_file) as table:
    if table.readline().split("\t")[0] != "instance":
        raise RuntimeError("no used spare list header in " + used_file)
    for line in table:
        used.add(line.split("\t")[0])
changed = {line.strip() for line in open(nets_file) if line.strip()}
if not used or not changed:
    raise RuntimeError("no used spares or no changed nets")

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.instance_property_name = "name"
options.lefdef_config.net_property_name = "net"

view = lay.LayoutView()
index = view.load_layout(def_file, options, True)
layout = view.cellview(index).layout()
top = layout.top_cell()

# Groups, used spares
groups = {}
marked = 0
used_layer = layout.layer(db.LayerInfo(1001, 0, "used"))
for inst in top.each_inst():
    name = str(inst.property("name"))
    match = re.match(r"(spare_c\d+_r\d+)_", name)
    if match:
        key = match.group(1)
        groups[key] = groups[key] + inst.bbox() if key in groups else inst.bbox()
    if name.replace("\\", "") in used:
        top.shapes(used_layer).insert(inst.bbox().enlarged(int(round(0.8 / layout.dbu)), int(round(0.8 / layout.dbu))))
        marked += 1
if marked != len(used):
    raise RuntimeError(f"{marked} of {len(used)} used spares found in {def_file}")
group_layer = layout.layer(db.LayerInfo(1000, 0, "spares"))
margin = int(round(1.0 / layout.dbu))
for box in groups.values():
    top.shapes(group_layer).insert(box.enlarged(margin, margin))

# Wires of the changed nets
net_layer = layout.layer(db.LayerInfo(1002, 0, "changed"))
found = set()
for layer_index in layout.layer_indexes():
    if layer_index in (used_layer, group_layer, net_layer):
        continue
    for shape in top.shapes(layer_index).each():
        net = shape.property("net")
        if net is not None and str(net).replace("\\", "") in changed:
            top.shapes(net_layer).insert(shape.bbox())
            found.add(str(net).replace("\\", ""))

view.add_missing_layers()
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

hidden = ("M8", "M9", "V7", "V8", "Pad")
colors = {"spares": 0xff0000, "used": 0x0000ff, "changed": 0xff00ff}
layer = view.begin_layers()
while not layer.at_end():
    props = layer.current()
    if any(props.source.startswith(name) for name in hidden):
        props.visible = False
    for name, color in colors.items():
        if props.source.startswith(name):
            props.fill_color = color
            props.frame_color = color
            props.dither_pattern = 0 if name != "spares" else 1
            props.width = 2 if name == "spares" else 3
    view.set_layer_properties(layer, props)
    layer.next()

view.zoom_fit()
view.save_image(png_file, 900, 600)
print(f"eco_picture: {len(groups)} groups, {marked} used spares, wires of {len(found)} of {len(changed)} changed nets, {png_file}")
