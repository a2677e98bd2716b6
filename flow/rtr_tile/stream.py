import os
import sys
import pya

platform = os.path.abspath(os.environ["PLATFORM_DIR"])
views = os.path.abspath(os.environ["PART_VIEWS"])

# The kit's technology file gives the DEF layer map; cell and block layouts replace their LEF views.
technology = pya.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.read_lef_with_def = False
lefdef.lef_files = [
    f"{platform}/lef/asap7_tech_1x_201209.lef",
    *[f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")],
    f"{platform}/lef/fakeram7_256x32.lef",
    f"{views}/rtr_part.lef",
]
lefdef.macro_layout_files = [
    *[f"{platform}/gds/asap7sc7p5t_28_{vt}_220121a.gds" for vt in ("R", "L", "SL")],
    f"{views}/rtr_part.gds",
]
lefdef.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(os.environ["LAYOUT_DEF"], options)

# The kit's memories have no layout and stay empty cells. Any other empty cell stops the merge; KLayout
# ends a script with status 0 whatever it raises, so the script leaves by os._exit.
empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and not cell.name.startswith("fake")]
if empty:
    sys.stderr.write(f"cells without layout: {' '.join(sorted(empty))}\n")
    sys.stderr.flush()
    os._exit(1)

layout.write(os.environ["LAYOUT_GDS"])
