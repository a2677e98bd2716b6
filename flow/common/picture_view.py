# PICTURE VIEW
# Shared by the layout pictures drawn in klayout: each named layer of a drawing gets its colours, and the
# view, zoomed to the die with a 4 um margin and with texts shown, is saved as a PNG.
import pya

# Fill, frame, dither pattern and frame width of the layers that every picture draws.
COMMON_STYLES = {
    "die": (0xffffff, 0x000000, 1, 1),
    "cells": (0x7f9fbf, 0x7f9fbf, 0, 0),
    "pins": (0x202020, 0x202020, 0, 1),
    "labels": (0x000000, 0x000000, 0, 1),
}


def save_view(layout, layers, styles, order, die, path, width, height, dashed=()):
    """layers maps a name to its layer index, styles a name to (fill, frame, dither pattern, frame width);
    order lists the names from the bottom of the stack up, and dashed the names drawn with a dashed frame."""
    view = pya.LayoutView()
    view.show_layout(layout, False)
    view.clear_layers()
    for name in order:
        fill, frame, pattern, line_width = styles[name]
        info = layout.get_info(layers[name])
        properties = pya.LayerPropertiesNode()
        properties.source = f"{info.layer}/{info.datatype}"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = pattern
        properties.width = line_width
        if name in dashed:
            properties.line_style = 2
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("apply-text-trans", "true")
    view.set_config("default-text-size", "9")
    view.set_config("text-color", "#000000")
    view.max_hier()
    view.zoom_box(die.to_dtype(layout.dbu).enlarged(4, 4))
    view.save_image(path, width, height)


def lef_sizes(lef_files):
    """Width and height of each MACRO in the LEF files, since the LEF views of the cells carry no outline
    shapes that a drawing could take."""
    sizes = {}
    for lef in lef_files:
        master = None
        with open(lef) as lines:
            for line in lines:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    master = words[1]
                elif words[:1] == ["SIZE"] and master:
                    sizes[master] = (float(words[1]), float(words[3]))
    return sizes
