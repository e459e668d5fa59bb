"""Picture of a level's global-route congestion, drawn by KLayout without a
display, from the heat map that route.tcl dumps and the level's DEF.

Usage: $PYTHON_EXE flow/congestion_image.py CONGESTION.csv DESIGN.def IMAGE.png [MACRO.lef ...]
"""

import csv
import os
import sys

import klayout.db as kdb
import klayout.lay as lay

PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
WIDTH, HEIGHT = 1600, 900
# Usage bins in percent of the routing resource, with their colours.
BINS = ((50, "#c6dbef"), (70, "#fdd49e"), (90, "#fc8d59"), (100, "#d7301f"), (1e9, "#000000"))


def read_map(path):
    boxes = []
    with open(path) as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None:
            raise SystemExit(f"congestion_image: {path} is empty")
        for row in reader:
            if len(row) < 5:
                raise SystemExit(f"congestion_image: unreadable row in {path}: {row}")
            x0, y0, x1, y1, value = (float(field) for field in row[:5])
            boxes.append((x0, y0, x1, y1, value))
    if not boxes:
        raise SystemExit(f"congestion_image: no cells in {path}")
    return boxes


def main(csv_file, def_file, image, macro_lefs):
    boxes = read_map(csv_file)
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
    layout = view.cellview(0).layout()
    top = view.cellview(0).cell
    dbu = layout.dbu

    # One layer for each bin, drawn over the cell outlines.
    counts = []
    for index, (limit, colour) in enumerate(BINS):
        layer = layout.layer(kdb.LayerInfo(1000 + index, 0, f"CONGESTION_{limit}"))
        low = BINS[index - 1][0] if index else -1
        inside = [box for box in boxes if low < box[4] <= limit]
        for x0, y0, x1, y1, _ in inside:
            top.shapes(layer).insert(kdb.Box(round(x0 / dbu), round(y0 / dbu), round(x1 / dbu), round(y1 / dbu)))
        counts.append(len(inside))
        node = lay.LayerPropertiesNode()
        node.source = f"{1000 + index}/0@1"
        node.fill_color = int(colour[1:], 16)
        node.frame_color = int(colour[1:], 16)
        node.dither_pattern = 0
        node.width = 0
        view.insert_layer(view.end_layers(), node)

    layers = view.begin_layers()
    while not layers.at_end():
        node = layers.current().dup()
        name = node.source.split()[0]
        if not name.startswith("10"):
            node.visible = name in ("OUTLINE", "REGIONS")
            view.set_layer_properties(layers, node)
        layers.next()

    view.zoom_fit()
    view.save_image(image, WIDTH, HEIGHT)
    worst = max(box[4] for box in boxes)
    print(f"{image} written: {len(boxes)} cells, worst {worst:.1f}%, cells per bin "
          + ", ".join(f"<={limit:g}%: {count}" for (limit, _), count in zip(BINS, counts)))


if __name__ == "__main__":
    if len(sys.argv) < 4:
        raise SystemExit(__doc__)
    main(sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:])
