# ECO LAYOUT PICTURE
# Draws a routed DEF as boxes (die, placed cells, macros or partitions, pins) and marks the instances
# whose names match PICTURE_MARK with a square and a line to the macro that each one clocks, so that
# an ECO's cells show at a scale where the cells themselves are a few pixels wide.
#
# Environment: PLATFORM_DIR, PICTURE_DEF, PICTURE_LEFS (extra LEF files, space-separated),
# PICTURE_MARK (regular expression on instance names), PICTURE_MACRO (the replacement that turns a marked
# instance's name into its macro's name, as PATTERN=REPLACEMENT), PICTURE_BLOCKS (MASTER=DEF of each
# hardened block whose macros and marks are drawn inside its placements), PICTURE (the PNG) and
# PICTURE_SIZE ("width height" in pixels).
import os
import re
import sys
import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from picture_view import COMMON_STYLES, lef_sizes, save_view  # noqa: E402


def fail(message):
    # klayout ends with code 0 on SystemExit with a message, so errors leave through sys.exit(1).
    print(f"eco_picture: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


platform = os.environ["PLATFORM_DIR"]
lef_files = [
    f"{platform}/lef/asap7_tech_1x_201209.lef",
    *[f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")],
    *os.environ.get("PICTURE_LEFS", "").split(),
]
mark = re.compile(os.environ["PICTURE_MARK"])
macro_of = os.environ["PICTURE_MACRO"].split("=", 1)

sizes = lef_sizes(lef_files)

placed = re.compile(r"^- (\S+) (\S+)\s.*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", re.M | re.S)


def read_def(path):
    """The DEF's text, units, die box, placed cell boxes, macro and block boxes by name, marked boxes by name."""
    with open(path) as lines:
        text = lines.read()
    units_match = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units_match:
        fail(f"no UNITS DISTANCE MICRONS in {path}")
    units = int(units_match.group(1))
    die_match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not die_match:
        fail(f"no DIEAREA in {path}")
    die = pya.Box(*(int(value) for value in die_match.groups()))
    section = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    cells, macros, blocks, marked = [], {}, {}, {}
    for component in section.split(";"):
        match = placed.search(component.strip())
        if not match:
            continue
        name, master, x, y, orient = match.groups()
        name = name.replace("\\", "")
        if master not in sizes:
            fail(f"no LEF size for {master} ({name})")
        if re.match(r"^(FILLER|TAPCELL|DECAP)", master):
            continue
        width, height = (int(round(size * units)) for size in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = pya.Box(int(x), int(y), int(x) + width, int(y) + height)
        if master in block_defs:
            if orient != "N":
                fail(f"block {name} is placed {orient}; only N is drawn")
            blocks[name] = (master, box)
        elif master.startswith(("fakeram", "fakeregfile")):
            macros[name] = box
        else:
            cells.append(box)
        if mark.search(name):
            marked[name] = box
    return text, units, die, cells, macros, blocks, marked


# Hardened blocks whose own macros and marks are drawn inside each of their placements.
block_defs = dict(item.split("=", 1) for item in os.environ.get("PICTURE_BLOCKS", "").split())
text, units, die, cells, macros, blocks, marked = read_def(os.environ["PICTURE_DEF"])

layout = pya.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("picture")
names = ["die", "cells", "blocks", "macros", "links", "marks", "pins", "labels"]
layers = {name: layout.layer(number, 0) for number, name in enumerate(names, 1)}
top.shapes(layers["die"]).insert(die)
region = pya.Region()
for box in cells:
    region.insert(box)
top.shapes(layers["cells"]).insert(region.merged())

# Each mark is a square of 3 um around the cell, with a line to the centre of the macro it clocks.
half = int(1.5 * units)
count = 0


def draw_marks(marked, macros, offset):
    global count
    for name, box in sorted(marked.items()):
        centre = box.center() + offset
        top.shapes(layers["marks"]).insert(pya.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half))
        macro = re.sub(macro_of[0], macro_of[1], name)
        if macro not in macros:
            fail(f"{name} names no macro ({macro})")
        top.shapes(layers["links"]).insert(pya.Path([centre, macros[macro].center() + offset], int(0.4 * units)))
        count += 1


for box in macros.values():
    top.shapes(layers["macros"]).insert(box)
draw_marks(marked, macros, pya.Vector(0, 0))
for name, (master, box) in sorted(blocks.items(), key=lambda item: item[1][1].left):
    top.shapes(layers["blocks"]).insert(box)
    _, block_units, block_die, _, block_macros, _, block_marked = read_def(block_defs[master])
    if block_units != units:
        fail(f"{master} has {block_units} units a micron, the top {units}")
    offset = box.p1 - block_die.p1
    for macro in block_macros.values():
        top.shapes(layers["macros"]).insert(macro.moved(offset))
    draw_marks(block_marked, block_macros, offset)
    label = pya.Text(name, pya.Trans(box.left + int(3 * units), box.top - int(10 * units)))
    label.size = int(7 * units)
    top.shapes(layers["labels"]).insert(label)
if not count:
    fail("no instance matches PICTURE_MARK")
print(f"eco_picture: {count} marked instances")

# Signal pins, drawn as short marks into the die from the edge nearest to each.
depth = int(3 * units)
width = int(0.2 * units)
pins = text[text.index("\nPINS "):text.index("\nEND PINS")]
for pin in pins.split(";"):
    place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", pin)
    if not place or "+ SPECIAL" in pin:
        continue
    x, y = (int(value) for value in place.groups())
    edge = min((y - die.bottom, "south"), (die.top - y, "north"), (x - die.left, "west"), (die.right - x, "east"))[1]
    boxes = {
        "south": pya.Box(x - width, die.bottom, x + width, die.bottom + depth),
        "north": pya.Box(x - width, die.top - depth, x + width, die.top),
        "west": pya.Box(die.left, y - width, die.left + depth, y + width),
        "east": pya.Box(die.right - depth, y - width, die.right, y + width),
    }
    top.shapes(layers["pins"]).insert(boxes[edge])

# VIEW
styles = {
    **COMMON_STYLES,
    "blocks": (0xe8e8e8, 0x303030, 0, 2),
    "macros": (0xe8c8a0, 0x603810, 0, 1),
    "links": (0xd02020, 0xd02020, 0, 1),
    "marks": (0xd02020, 0x801010, 0, 1),
}
width, height = (int(value) for value in os.environ["PICTURE_SIZE"].split())
save_view(layout, layers, styles, names, die, os.environ["PICTURE"], width, height)
