import os
import re

import pya

# def_file, nets_file and png_file come from klayout -rd.
lef_files = [os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef", "sg13g2_stdcell.lef"),
             os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef",
                          "RM_IHPSG13_1P_512x64_c2_bm_bist.lef")]
sizes = {}
for lef_file in lef_files:
    with open(lef_file) as lef:
        text = lef.read()
    for name, width, height in re.findall(r"^MACRO (\S+)\s.*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
        sizes[name] = (float(width), float(height))

with open(def_file) as design:
    text = design.read()
with open(nets_file) as listing:
    routed = {line.strip() for line in listing if line.strip()}
units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
scale = 1000.0 / units

picture = pya.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("eco")
lower = picture.layer(1, 0)     # Metal2 and Metal3
upper = picture.layer(2, 0)     # Metal4 and Metal5
spare_layer = picture.layer(3, 0)
load_layer = picture.layer(4, 0)
sram_layer = picture.layer(5, 0)

# WIRES OF THE ROUTED NETS
nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
loads = set()
for entry in re.split(r"\n\s*- ", nets)[1:]:
    name = entry.split()[0]
    if name not in routed:
        continue
    for instance, pin in re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0]):
        loads.add(instance)
    for path in re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]:
        layer = path.split()[0]
        target = upper if layer in ("Metal4", "Metal5", "TopMetal1") else lower
        points = []
        x = y = None
        for px, py in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", path):
            x = x if px == "*" else int(px)
            y = y if py == "*" else int(py)
            points.append(pya.Point(round(x * scale), round(y * scale)))
        for start, end in zip(points, points[1:]):
            canvas.shapes(target).insert(pya.Path([start, end], 1500))

# CELLS
window = canvas.bbox()
for name, master, x, y, orientation in re.findall(
        r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text, re.M):
    if master not in sizes:
        continue
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    left, bottom = round(int(x) * scale), round(int(y) * scale)
    box = pya.Box(left, bottom, left + round(width * 1000), bottom + round(height * 1000))
    if master.startswith("RM_IHPSG13"):
        canvas.shapes(sram_layer).insert(box)
    elif name in loads and name.startswith("spare_"):
        canvas.shapes(spare_layer).insert(box.enlarged(3000, 3000))
    elif name in loads:
        canvas.shapes(load_layer).insert(box.enlarged(1500, 1500))

# DRAW
colours = {"1/0": 0x1f77b4, "2/0": 0xd62728, "3/0": 0x2ca02c, "4/0": 0xff7f0e, "5/0": 0xdddddd}
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, True)
nodes = view.begin_layers()
while not nodes.at_end():
    node = nodes.current().dup()
    node.fill_color = node.frame_color = 0xff000000 | colours[f"{node.source_layer}/{node.source_datatype}"]
    node.dither_pattern = 0
    view.set_layer_properties(nodes, node)
    nodes.next()
view.max_hier()
view.zoom_box(pya.DBox(window.left / 1000.0 - 20, window.bottom / 1000.0 - 20,
                       window.right / 1000.0 + 20, window.top / 1000.0 + 20))
view.save_image(png_file, 960, 480)
