"""Layer by layer difference of two GDS files of one design, for the record of a metal-only ECO.

For each layer and datatype (those named, or every one in either file), merges the top cell's shapes with all that
lies below it, and prints the shape count of each file and the area and piece count of their exclusive or. A layer
that is in one file only is printed as such. It measures; it passes or fails nothing, and exits 0 once both files
are read.
"""
import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--layers", help="LAYER/DATATYPE separated by commas; every layer of either file if left out")
    args = parser.parse_args()
    layouts = []
    for path in (args.before, args.after):
        if not os.path.isfile(path):
            sys.exit(f"FAIL gds_layer_diff: no file {path}")
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    before, after = layouts
    if args.layers:
        keys = [tuple(int(part) for part in item.split("/")) for item in args.layers.split(",")]
    else:
        keys = sorted({(info.layer, info.datatype) for layout in layouts for info in layout.layer_infos()})
    print(f"gds_layer_diff: {args.before} ({before.top_cell().name}) against {args.after} ({after.top_cell().name})")
    changed = 0
    for layer, datatype in keys:
        regions = []
        for layout in layouts:
            index = layout.find_layer(layer, datatype)
            regions.append(None if index is None else db.Region(layout.top_cell().begin_shapes_rec(index)))
        if None in regions:
            print(f"{layer}/{datatype}: only in {'the second' if regions[0] is None else 'the first'} file")
            changed += 1
            continue
        difference = regions[0] ^ regions[1]
        area = difference.area() * before.dbu * before.dbu
        changed += bool(difference.count())
        print(f"{layer}/{datatype}: {regions[0].count()} and {regions[1].count()} shapes, exclusive or "
              f"{area:.3f} um2 in {difference.count()} pieces")
    print(f"gds_layer_diff: {changed} of {len(keys)} layers differ")


if __name__ == "__main__":
    main()
