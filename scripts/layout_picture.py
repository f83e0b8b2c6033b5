"""Draws a placed database, dumped by layout_dump.tcl, as a PNG: cells coloured by the instance they belong to."""
import os
import re
import sys

import pya

palette = [0x3070d0, 0x30a050, 0xd08020, 0xc03030, 0x9040c0, 0xd0c020, 0x20a0a0, 0xa06040, 0x6070f0, 0x80c040]
dump, png = sys.argv[1], sys.argv[2]
width = int(os.environ.get("WIDTH", "1050"))
height = int(os.environ.get("HEIGHT", "900"))

# group each cell by its first instance name, blocks and macros apart
shapes = {}
for line in open(dump):
    kind, name, master, *box = line.split()
    box = pya.Box(*map(int, box))
    if kind == "die":
        group = "die"
    elif kind == "pin":
        group = "pin"
    elif master.startswith("fakeregfile") or master == "mcr_port":
        group = "block"
    elif master.startswith("TAPCELL"):
        group = "tap"
    else:
        match = re.match(r"(u_\w+?)[./]", name)
        group = match[1] if match else "other"
    shapes.setdefault(group, []).append(box)

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
named = sorted(group for group in shapes if group.startswith("u_"))
order = ["tap", "other", *named, "block", "pin", "die"]
colours = {"tap": 0xe0e0e0, "other": 0xc8c8c8, "block": 0x404040, "pin": 0x000000, "die": 0x000000}
colours |= {group: palette[index % len(palette)] for index, group in enumerate(named)}
for index, group in enumerate(order):
    layer = layout.layer(index + 1, 0)
    for box in shapes.get(group, []):
        top.shapes(layer).insert(box)

view = pya.LayoutView()
slot = view.create_layout(True)
view.cellview(slot).layout().assign(layout)
view.select_cell(view.cellview(slot).layout().top_cell().cell_index(), slot)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
for index, group in enumerate(order):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{index + 1}/0@{slot + 1}"
    properties.fill_color = colours[group]
    properties.frame_color = colours[group]
    properties.dither_pattern = 1 if group == "die" else 0
    properties.width = 2 if group == "die" else 0
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
view.max_hier()
view.save_image(png, width, height)
