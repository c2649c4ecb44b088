# =====================================================================
# gds_layers.py  layers of two GDS files that differ
# =====================================================================
# Run as: klayout -zz -r scripts/gds_layers.py -rd before=GDS -rd after=GDS
#   -rd out=FILE [-rd tamper=1]
# Compares cell by cell with LayoutDiff. A shape that differs counts on
# its own layer, and an instance that differs on every layer of the
# cell it places (a via, or a standard cell, which would be a base
# layer change). Writes one line a layer and the layers that differ,
# and fails when a layer other than M1 to M9 and V1 to V9 differs.
# With tamper=1 a gate shape is added to the second layout first, as
# the check's bad input.

import klayout.db as db

first = db.Layout()
first.read(before)
second = db.Layout()
second.read(after)
if globals().get("tamper") == "1":
    gate = second.layer(7, 0)
    second.top_cell().shapes(gate).insert(db.Box(0, 0, 100, 100))

# GDS numbers of M1 to M9 and V1 to V9 in the kit's layer map
METAL = {19, 20, 30, 40, 50, 60, 70, 80, 90, 21, 25, 35, 45, 55, 65, 75, 85, 95}

differs = {}
placed = []
state = {"layer": None, "cell": None}


def layer_name(info):
    return f"{info.layer}/{info.datatype}" + (f" ({info.name})" if info.name else "")


def count(name, amount=1):
    differs[name] = differs.get(name, 0) + amount


def cell_layers(layout, index):
    names = set()
    cell = layout.cell(index)
    for layer in layout.layer_indexes():
        if not cell.bbox_per_layer(layer).empty():
            names.add(layer_name(layout.get_info(layer)))
    return names


def shape_differs(*args):
    count(state["layer"])


def instance_differs(layout):
    def handler(instance, properties):
        name = layout.cell(instance.cell_index).name
        placed.append(f"{state['cell']}: {name} {instance.trans}")
        for layer in cell_layers(layout, instance.cell_index):
            count(layer)
    return handler


diff = db.LayoutDiff()
diff.on_begin_cell = lambda cell_a, cell_b: state.update(cell=(cell_a or cell_b).name)
diff.on_begin_layer = lambda info, index_a, index_b: state.update(layer=layer_name(info))
for event in ("on_polygon_in_a_only", "on_polygon_in_b_only", "on_box_in_a_only", "on_box_in_b_only",
              "on_path_in_a_only", "on_path_in_b_only", "on_text_in_a_only", "on_text_in_b_only",
              "on_edge_in_a_only", "on_edge_in_b_only"):
    setattr(diff, event, shape_differs)
diff.on_instance_in_a_only = instance_differs(first)
diff.on_instance_in_b_only = instance_differs(second)
diff.on_cell_in_a_only = lambda cell: placed.append(f"cell only before: {cell.name}")
diff.on_cell_in_b_only = lambda cell: placed.append(f"cell only after: {cell.name}")

equal = diff.compare(first, second, db.LayoutDiff.Verbose | db.LayoutDiff.NoLayerNames)

layers = sorted({layer_name(layout.get_info(index)) for layout in (first, second)
                 for index in layout.layer_indexes()})
lines = [f"{name:24} {'differs' if name in differs else 'same'}"
         + (f" ({differs[name]} shapes or instances)" if name in differs else "") for name in layers]
cells = [entry for entry in placed if " VIA" not in entry.upper() and "via" not in entry.split(": ")[-1].lower()]
lines.append(f"instances that differ: {len(placed)}, of them not vias: {len(cells)}"
             + (" (" + "; ".join(cells[:5]) + ")" if cells else ""))
lines.append("layers that differ: " + (", ".join(name for name in layers if name in differs) or "none"))
base = [name for name in differs if int(name.split("/")[0]) not in METAL]
if base or cells:
    lines.append("gds-layers: FAIL base layers differ: " + ", ".join(base + cells[:3]))
else:
    lines.append(f"gds-layers: PASS {len(differs)} layers differ, every one of them a metal or via layer")
with open(out, "w") as file:
    file.write("\n".join(lines) + "\n")
print("\n".join(lines[-3:]))
