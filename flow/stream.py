import os
import re
import sys

import pya

build = globals().get("build", "build/dfe")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram_views = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram")
sram_master = "RM_IHPSG13_2P_256x32_c2_bm_bist"
design = "dfe"

options = pya.LoadLayoutOptions()
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
    os.path.join(sram_views, "lef", sram_master + ".lef"),
]

layout = pya.Layout()
layout.read(os.path.join(build, "6_final.def"), options)
top_index = layout.cell(design).cell_index()

# cells keep only their abstract from the DEF read; the real layouts replace them
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
layout.read(os.path.join(platform, "gds", "sg13g2_stdcell.gds"))
layout.read(os.path.join(sram_views, "gds", sram_master + ".gds"))

final = pya.Layout()
final.dbu = layout.dbu
top = final.create_cell(design)
top.copy_tree(layout.cell(design))

# the SRAM's bit-cell kit carries empty placeholder cells
placeholder = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")
errors = 0
for cell in final.each_cell():
    if cell.is_empty() and not placeholder.match(cell.name):
        print(f"stream: {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"stream: orphan cell {cell.name}")
        errors += 1

# the DEF reader draws the die as its bounding box, so the boundary is drawn again as the L
with open(os.path.join(build, "6_final.def")) as definition:
    text = definition.read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
scale = final.dbu * units
outline = [(round(int(x) / scale), round(int(y) / scale))
           for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", re.search(r"DIEAREA(.*?);", text, re.S).group(1))]
boundaries = [index for index in final.layer_indexes() if (final.get_info(index).layer, final.get_info(index).datatype) == (189, 4)]
for index in boundaries:
    top.shapes(index).clear()
top.shapes(boundaries[0] if boundaries else final.layer(189, 4)).insert(pya.Polygon([pya.Point(x, y) for x, y in outline]))

# the notch holds the recovery block, so no layer may reach into it
if len(outline) != 6:
    print(f"stream: die area has {len(outline)} corners, not an L")
    errors += 1
else:
    die_x = max(x for x, y in outline)
    die_y = max(y for x, y in outline)
    notch_x = max(x for x, y in outline if x < die_x)
    notch_y = max(y for x, y in outline if y < die_y)
    notch = pya.Box(notch_x, notch_y, die_x, die_y)
    for layer in final.layer_indexes():
        # the search goes by bounding box, which the L outline itself fills
        shapes = top.begin_shapes_rec_overlapping(layer, notch)
        while not shapes.at_end():
            shape = shapes.shape()
            polygon = pya.Polygon(shape.bbox().enlarged(1)) if shape.is_text() else shape.polygon
            inside = pya.Region(polygon.transformed(shapes.trans())) & pya.Region(notch)
            if not inside.is_empty():
                print(f"stream: layer {final.get_info(layer)} reaches into the notch at {inside.bbox()}")
                errors += 1
                break
            shapes.next()

final.write(os.path.join(build, "6_final.gds"))
print(f"stream: wrote {os.path.join(build, '6_final.gds')} with {errors} errors")
sys.exit(1 if errors else 0)
