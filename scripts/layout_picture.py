# run as klayout -zz -r scripts/layout_picture.py -rd def=file.def -rd png=file.png
# cells are coloured by the unit that their names give
import os
import re
import pya

flow = os.environ["FLOW_HOME"] + "/platforms/sky130hd"
lef_files = [flow + "/lef/sky130_fd_sc_hd_merged.lef", "build/flow/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"]
sizes = {}
for lef in lef_files:
    for line in open(lef):
        words = line.split()
        if words[:1] == ["MACRO"]:
            master = words[1]
        elif words[:1] == ["SIZE"]:
            sizes[master] = (float(words[1]), float(words[3]))

text = open(globals()["def"]).read(200000)
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
outline = [(float(x) / units, float(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.search(r"DIEAREA(.*?);", text, re.S).group(1))]
if len(outline) == 2:
    (x0, y0), (x1, y1) = outline
    outline = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
placements = []
inside = False
for line in open(globals()["def"]):
    if line.startswith("COMPONENTS"):
        inside = True
    elif line.startswith("END COMPONENTS"):
        break
    elif inside:
        found = re.match(r"\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
        if found:
            placements.append(found.groups())

units_by_prefix = [("spare_", 0x000000), ("u_acs_array", 0xe41a1c), ("u_level_argmin", 0xff7f00), ("u_pointer_store", 0x377eb8),
                   ("u_traceback", 0x4daf4a), ("u_census", 0x984ea3), ("u_video_input", 0xa65628),
                   ("u_register_ring", 0xf781bf), ("u_", 0x999999)]
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {name: layout.layer(index + 1, 0) for index, (name, colour) in enumerate(units_by_prefix)}
# spares drawn as squares of this size, so that the groups show on a picture of the whole block
spare_marker = float(globals().get("spare_marker", "0"))
other = layout.layer(20, 0)
macro_layer = layout.layer(21, 0)
die_layer = layout.layer(22, 0)
top.shapes(die_layer).insert(pya.DPolygon([pya.DPoint(x, y) for x, y in outline]))
for name, master, x, y, orient in placements:
    if master not in sizes or "tapvpwrvgnd" in master or "__fill_" in master:
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = pya.DBox(float(x) / units, float(y) / units, float(x) / units + width, float(y) / units + height)
    if master.startswith("sky130_sram"):
        top.shapes(macro_layer).insert(box)
        continue
    if name.startswith("spare_") and spare_marker:
        centre = box.center()
        box = pya.DBox(centre.x - spare_marker / 2, centre.y - spare_marker / 2, centre.x + spare_marker / 2, centre.y + spare_marker / 2)
    layer = other
    for prefix, colour in units_by_prefix:
        if name.startswith(prefix):
            layer = layers[prefix]
            break
    top.shapes(layer).insert(box)

view = pya.LayoutView()
index = view.show_layout(layout, False)
for layer, colour, fill in [(die_layer, 0x000000, False), (macro_layer, 0x404040, True), (other, 0xcccccc, True)] + \
        [(layers[prefix], colour, True) for prefix, colour in units_by_prefix]:
    node = pya.LayerPropertiesNode()
    node.source = "%d/0@%d" % (layout.get_info(layer).layer, index + 1)
    node.frame_color = colour
    node.fill_color = colour
    node.dither_pattern = 0 if fill else 1
    node.width = 1
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.max_hier()
view.zoom_fit()
pixels = int(globals().get("pixels", "1600"))
box = top.dbbox()
view.save_image(png, pixels, int(pixels * box.height() / box.width()))
