# Placement picture with the registers colored by unit

import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

if len(sys.argv) != 3:
    sys.exit("usage: unit_map.py DESIGN.def OUT.png")
def_file, out_file = sys.argv[1:]

# Read the cell sizes from the kit's LEFs
platform = os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/asap7/lef/"
sizes = {}
for lef in sorted(glob.glob(platform + "asap7sc7p5t_28_*_1x_220121a.lef")) + [platform + "fakeregfile_64x64.lef",
                                                                            platform + "fakeregfile_32x46.lef"]:
    master = None
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            master = words[1]
        elif master and len(words) >= 4 and words[0] == "SIZE":
            sizes[master] = (float(words[1]), float(words[3]))
if not sizes:
    sys.exit("unit_map: FAIL: no cell sizes read from " + platform)

# Give each unit's registers a layer and a color
units = [
    ("u_ingress_unpack", "#1f4fd0"),
    ("u_expand", "#00a0c0"),
    ("u_stage_write", "#20a040"),
    ("u_column_read", "#c0a000"),
    ("u_corner_turn", "#e07000"),
    ("u_egress_pack", "#c02020"),
    ("u_tile_ctrl", "#8000a0"),
    ("u_csr", "#606060"),
    ("u_desc_queue", "#606060"),
]
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("map")
other_layer = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
unit_layers = [layout.layer(10 + index, 0) for index in range(len(units))]

# Draw every placed component of the DEF
scale = 1000.0
component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
drawn = 0
in_components = False
for line in open(def_file):
    if line.startswith("UNITS DISTANCE MICRONS"):
        scale = float(line.split()[3])
    elif line.startswith("COMPONENTS"):
        in_components = True
    elif line.startswith("END COMPONENTS"):
        break
    elif in_components:
        match = component.match(line)
        if not match:
            continue
        name, master, x, y, orient = match.groups()
        if master.startswith(("TAPCELL", "FILLER", "DECAP")) or master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0 = int(x) / scale * 1000
        y0 = int(y) / scale * 1000
        box = db.Box(int(x0), int(y0), int(x0 + width * 1000), int(y0 + height * 1000))
        if master.startswith("fakeregfile"):
            layer = macro_layer
        elif master.startswith(("SDF", "DFF")):
            layer = other_layer
            for index, (prefix, color) in enumerate(units):
                if name.startswith(prefix + "."):
                    layer = unit_layers[index]
                    break
        else:
            layer = other_layer
        top.shapes(layer).insert(box)
        drawn += 1
if drawn == 0:
    sys.exit("unit_map: FAIL: no placed component read from " + def_file)
print(f"unit_map: drew {drawn} components")

# Render with flat colors, the cells faint and the registers solid
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "map"
for layer_index, color, dither in [(other_layer, "#d8d8d8", 0), (macro_layer, "#303030", 0)] + \
        [(unit_layers[i], units[i][1], 0) for i in range(len(units))]:
    props = lay.LayerPropertiesNode()
    info = layout.get_info(layer_index)
    props.source = f"{info.layer}/{info.datatype}@1"
    props.fill_color = int(color[1:], 16)
    props.frame_color = int(color[1:], 16)
    props.dither_pattern = dither
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
print(f"unit_map: writing {out_file}")
view.save_image(out_file, 1600, 420)
