import os
import pya

platform = os.environ["PLATFORM_DIR"]

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.read_lef_with_def = False
lefdef.lef_files = [
    f"{platform}/lef/asap7_tech_1x_201209.lef",
    *[f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")],
    f"{platform}/lef/fakeram7_256x32.lef",
    f"{os.path.abspath(os.environ['PART_VIEWS'])}/rtr_part.lef",
]
# Supply straps alone: signal wires would cover the spine.
lefdef.produce_routing = False

view = pya.LayoutView()
view.load_layout(os.environ["PICTURE_DEF"], options, True)
view.clear_layers()
layout = view.cellview(0).layout()
top = view.cellview(0).cell

# The top level alone: the M7 and M6 straps with the M6 gap over the keep-out, the keep-out and the pins.
top.clear_insts()

shown = {
    "M7": (0x40a040, 0),
    "M6": (0xc04040, 0),
    "PLACEMENT_BLK": (0xe0a000, 0),
    "M4.PIN": (0x2060c0, 0),
    "M5.PIN": (0x2060c0, 0),
}
names = {layout.get_info(index).name: index for index in layout.layer_indexes()}
for name, (colour, pattern) in shown.items():
    if name not in names:
        continue
    index = names[name]
    properties = pya.LayerPropertiesNode()
    properties.source_layer_index = index
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = pattern
    properties.width = 2
    view.insert_layer(view.end_layers(), properties)

view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["PICTURE"], 1600, 420)
