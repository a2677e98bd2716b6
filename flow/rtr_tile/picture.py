import os
import re
import sys
import pya

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "common"))
from picture_view import COMMON_STYLES, lef_sizes, save_view  # noqa: E402

platform = os.environ["PLATFORM_DIR"]
settings_file = os.path.join(os.path.dirname(os.path.abspath(__file__)), "config.mk")
settings = {}
with open(settings_file) as lines:
    for line in lines:
        match = re.match(r"^([A-Z0-9_]+)\s*=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.read_lef_with_def = False
lefdef.lef_files = [
    f"{platform}/lef/asap7_tech_1x_201209.lef",
    *[f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")],
    f"{platform}/lef/fakeram7_256x32.lef",
    f"{os.path.abspath(os.environ['PART_VIEWS'])}/rtr_part.lef",
]
lefdef.produce_routing = False
lefdef.produce_special_routing = False

source = pya.Layout()
source.read(os.environ["PICTURE_DEF"], options)
source_top = source.top_cell()
names = {source.get_info(index).name: index for index in source.layer_indexes()}

# DRAWING
# A fresh layout holds one box per object, so that the picture shows the floorplan and the
# placement rather than wires and the supply grid.
layout = pya.Layout()
layout.dbu = source.dbu
top = layout.create_cell("rtr_tile")
layers = {
    name: layout.layer(number, 0)
    for number, name in enumerate(["die", "cells", "partitions", "memories", "band", "keepout", "pins", "labels"], 1)
}

# Cell sizes come from the LEF files and places from the DEF's components.
sizes = lef_sizes(lefdef.lef_files)

die = source_top.bbox()
cells = pya.Region()
partitions = []
with open(os.environ["PICTURE_DEF"]) as lines:
    text = lines.read()
section = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
placed = re.compile(r"^- \S+ (\S+)\s.*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", re.M | re.S)
for component in section.split(";"):
    match = placed.search(component.strip())
    if not match:
        continue
    master, x, y, orient = match.groups()
    if master not in sizes or re.match(r"^(FILLER|TAPCELL|DECAP)", master):
        continue
    width, height = (int(size / layout.dbu) for size in sizes[master])
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = pya.Box(int(x), int(y), int(x) + width, int(y) + height)
    if master == "rtr_part":
        top.shapes(layers["partitions"]).insert(box)
        partitions.append(box)
    elif master.startswith("fakeram"):
        top.shapes(layers["memories"]).insert(box)
    else:
        cells.insert(box)
top.shapes(layers["cells"]).insert(cells.merged())
top.shapes(layers["die"]).insert(die)

# Partition names stand in their lower left corners, in the order of their x.
for number, box in enumerate(sorted(partitions, key=lambda box: box.left)):
    label = pya.Text(f"u_part{number}", pya.Trans(box.left + int(4 / layout.dbu), box.top - int(14 / layout.dbu)))
    label.size = int(9 / layout.dbu)
    top.shapes(layers["labels"]).insert(label)

# Monitor keep-out and the M6 band over it, whose straps are thinned.
if "PLACEMENT_BLK" in names:
    keepout = pya.Region(source_top.begin_shapes_rec(names["PLACEMENT_BLK"])).merged()
    top.shapes(layers["keepout"]).insert(keepout)
    if not keepout.is_empty():
        margin = int(float(settings["M6_BAND_MARGIN"]) / layout.dbu)
        height = int(float(settings["M6_BAND_HEIGHT"]) / layout.dbu)
        box = keepout.bbox()
        top.shapes(layers["band"]).insert(pya.Box(box.left - margin, die.bottom, box.right + margin, die.bottom + height))

# Pins, drawn as short marks into the die so that they show at this scale.
depth = int(3 / layout.dbu)
for name, index in names.items():
    if not name.endswith(".PIN"):
        continue
    for polygon in pya.Region(source_top.begin_shapes_rec(index)).each():
        box = polygon.bbox()
        if box.bottom <= die.bottom:
            mark = pya.Box(box.left, die.bottom, box.right, die.bottom + depth)
        elif box.top >= die.top:
            mark = pya.Box(box.left, die.top - depth, box.right, die.top)
        elif box.left <= die.left:
            mark = pya.Box(die.left, box.bottom, die.left + depth, box.top)
        else:
            mark = pya.Box(die.right - depth, box.bottom, die.right, box.top)
        top.shapes(layers["pins"]).insert(mark)

# VIEW
styles = {
    **COMMON_STYLES,
    "partitions": (0xe8e8e8, 0x303030, 0, 2),
    "band": (0xffffff, 0x2f8f2f, 1, 2),
    "memories": (0xc07020, 0x603810, 0, 1),
    "keepout": (0xd03030, 0x801010, 9, 2),
}
order = ["die", "partitions", "cells", "band", "memories", "keepout", "pins", "labels"]
save_view(layout, layers, styles, order, die, os.environ["PICTURE"], 1200, 330, dashed=("band",))
