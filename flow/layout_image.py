"""Picture of a level from its DEF, drawn by KLayout without a display.

Usage: $PYTHON_EXE flow/layout_image.py DESIGN.def IMAGE.png [MACRO.lef ...]
"""

import os
import sys

import klayout.db as kdb
import klayout.lay as lay

PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
SHOWN = ("M7", "M8", "M9")     # the upper grid, drawn faintly over the cells
WIDTH, HEIGHT = 1600, 900


def main(def_file, image, macro_lefs):
    options = kdb.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = ([os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")]
                        + [os.path.join(PLATFORM, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef")
                           for vt in ("L", "R", "SL")]
                        + [os.path.abspath(lef) for lef in macro_lefs])
    config.produce_cell_outlines = True
    config.macro_resolution_mode = 1

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(def_file, options, True)
    view.max_hier()
    view.add_missing_layers()

    # Cell outlines, fences and pins in full, the upper grid faintly, and
    # the rest hidden.
    layers = view.begin_layers()
    while not layers.at_end():
        node = layers.current().dup()
        name = node.source.split()[0]
        node.visible = name in ("OUTLINE", "REGIONS") or name.endswith(".PIN") or name in SHOWN
        if name in SHOWN:
            node.dither_pattern = 2
        view.set_layer_properties(layers, node)
        layers.next()

    view.zoom_fit()
    view.save_image(image, WIDTH, HEIGHT)
    print(f"{image} written")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], sys.argv[3:])
