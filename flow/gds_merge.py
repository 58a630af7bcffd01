import argparse
import os
import sys

import klayout.db as db

PIN_DATATYPE = 16
DRAWING_DATATYPE = 20
METAL_LAYERS = [67, 68, 69, 70, 71, 72]   # li1 and met1 to met5


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cell LEFs")
    parser.add_argument("--gds", action="append", required=True, help="layouts of the cells and macros")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # READER SET-UP
    # The reader takes relative LEF paths from the DEF's folder and then only warns, leaving the
    # layout without vias, so every path is made absolute and must exist. Every macro and cell
    # takes its layout from the GDS files.
    inputs = [args.tech, args.def_file] + args.lef + args.gds
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing:
        sys.exit(f"gds_merge: missing {missing}")
    technology = db.Technology()
    technology.load(os.path.abspath(args.tech))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.macro_layout_files = [os.path.abspath(path) for path in args.gds]
    config.macro_resolution_mode = 2
    config.produce_placement_blockages = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds_merge: no cell {args.top} in {args.def_file}")

    # MISSING LAYOUTS
    empty = set()
    for index in top.each_child_cell():
        child = layout.cell(index)
        if child.is_empty() or child.bbox().empty():
            empty.add(child.name)
    if empty:
        sys.exit(f"gds_merge: {len(empty)} cells have no layout, such as {sorted(empty)[:5]}")
    vias = [layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).name.startswith("VIA_")]
    if not vias:
        sys.exit(f"gds_merge: {args.def_file} gave no vias, so its LEF files were not read")

    # PINS ON DRAWING LAYERS
    # Port shapes come from the DEF on the pin datatype alone; a copy on the drawing datatype
    # makes them metal that a parent's wires can reach.
    copied = 0
    for number in METAL_LAYERS:
        pin = layout.find_layer(number, PIN_DATATYPE)
        if pin is None:
            continue
        drawing = layout.layer(number, DRAWING_DATATYPE)
        region = db.Region(top.shapes(pin))
        region.merge()
        top.shapes(drawing).insert(region)
        copied += region.count()

    layout.write(args.out)
    print(f"gds_merge: wrote {args.out}, {len(list(top.each_child_cell()))} cell masters, "
          f"{copied} pin shapes copied to datatype {DRAWING_DATATYPE}")


if __name__ == "__main__":
    main()
