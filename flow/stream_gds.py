"""GDS of a level from its final DEF and the kit's cell layouts, by KLayout.

Usage: $PYTHON_EXE flow/stream_gds.py DESIGN DESIGN.def OUT.gds [--lef MACRO.lef] [--gds MACRO.gds]
"""

import argparse
import os
import sys

import klayout.db as kdb

PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
VTS = ("L", "R", "SL")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("design")
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[])
    args = parser.parse_args()

    # The platform's technology and layer map, with every LEF named by its
    # full path: the .lyt counts its own paths from the DEF's folder, and a
    # missing LEF would drop the vias with only a warning.
    tech = kdb.Technology()
    tech.load(os.path.join(PLATFORM, "KLayout", "asap7.lyt"))
    options = tech.load_layout_options
    config = options.lefdef_config
    config.lef_files = ([os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")]
                        + [os.path.join(PLATFORM, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in VTS]
                        + [os.path.abspath(lef) for lef in args.lef])
    config.read_lef_with_def = False

    layout = kdb.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.design)
    if top is None:
        sys.exit(f"stream_gds: {args.def_file} has no cell {args.design}")

    # Cells come from their own layouts, vias stay as the DEF made them.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for gds in [os.path.join(PLATFORM, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in VTS] + args.gds:
        layout.read(gds)

    streamed = kdb.Layout()
    streamed.dbu = layout.dbu
    streamed.create_cell(args.design).copy_tree(top)
    empty = [cell.name for cell in streamed.each_cell() if cell.is_empty()]
    orphans = [cell.name for cell in streamed.each_cell()
               if cell.name != args.design and cell.parent_cells() == 0]
    for name in empty:
        print(f"stream_gds: ERROR cell {name} has no layout")
    for name in orphans:
        print(f"stream_gds: ERROR orphan cell {name}")
    if empty or orphans:
        sys.exit(1)
    streamed.write(args.output)
    print(f"{args.output}: {sum(1 for _ in streamed.each_cell())} cells")


if __name__ == "__main__":
    main()
