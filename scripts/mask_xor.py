#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db

# Base layers of sky130 as the GDS numbers them (layer, datatype)
BASE_LAYERS = {
    "nwell": (64, 20), "diff": (65, 20), "tap": (65, 44), "poly": (66, 20), "licon1": (66, 44),
    "li1": (67, 20), "nsdm": (93, 44), "psdm": (94, 20), "npc": (95, 20), "hvi": (75, 20),
}


def region(layout, cell, layer):
    index = layout.find_layer(*layer)
    if index is None:
        return db.Region()
    return db.Region(cell.begin_shapes_rec(index))


def main():
    parser = argparse.ArgumentParser(description="Compares the base layers of two layouts.")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    layouts = []
    for path in (args.before, args.after):
        layout = db.Layout()
        layout.read(path)
        cell = layout.cell(args.top)
        if cell is None:
            print(f"mask_xor: {path} has no cell {args.top}", file=sys.stderr)
            return 1
        layouts.append((layout, cell))

    changed = 0
    for name, layer in BASE_LAYERS.items():
        before = region(*layouts[0], layer)
        after = region(*layouts[1], layer)
        before.merged_semantics = True
        after.merged_semantics = True
        difference = before ^ after
        area = difference.area() / (layouts[0][0].dbu ** -2)
        print(f"{name:8s} {layer[0]:3d}/{layer[1]:<3d} {before.count():10d} {after.count():10d} "
              f"{difference.count():8d} polygons differ, {area:.4f} um2")
        changed += difference.count()
    print(f"mask_xor: {'PASS' if changed == 0 else 'FAIL'}, {changed} differing polygons on the base layers")
    return 0 if changed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
