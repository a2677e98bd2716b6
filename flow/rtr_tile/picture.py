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
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"

view = pya.LayoutView()
view.load_layout(os.environ["PICTURE_DEF"], options, True)
view.max_hier()
view.clear_layers()

# Outlines of cells and blocks, the monitor keep-out, the M6 straps with their gap over the
# keep-out, and the pins.
shown = {
    "OUTLINE": 0x808080,
    "PLACEMENT_BLK": 0xe0a000,
    "M6": 0xc04040,
    "M4.PIN": 0x2060c0,
    "M5.PIN": 0x2060c0,
}
layout = view.cellview(0).layout()
for index in layout.layer_indexes():
    name = layout.get_info(index).name
    if name not in shown:
        continue
    properties = pya.LayerPropertiesNode()
    properties.source_layer_index = index
    properties.fill_color = shown[name]
    properties.frame_color = shown[name]
    properties.dither_pattern = 1 if name == "OUTLINE" else 0
    view.insert_layer(view.end_layers(), properties)

view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(os.environ["PICTURE"], 1600, 420)
