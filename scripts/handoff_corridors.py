"""Check that a block's GDS keeps TopMetal2 out of the chip's strap corridors."""

import argparse
import sys

import klayout.db as db

TOP_METAL2 = 134


def fail(text):
    print(f"FAIL handoff_corridors: {text}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--pitch", type=float, required=True)
    parser.add_argument("--corridor", type=float, required=True)
    arguments = parser.parse_args()

    # Read the layout and its top cell
    print(f"handoff_corridors: reading {arguments.gds}")
    layout = db.Layout()
    layout.read(arguments.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{len(tops)} top cells")
    top = tops[0]
    die = top.bbox()
    dbu = layout.dbu

    # Gather TopMetal2 of every datatype, through the hierarchy
    metal = db.Region()
    layers = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == TOP_METAL2:
            metal.insert(db.RecursiveShapeIterator(layout, top, index))
            layers += 1
    if metal.is_empty():
        fail("no TopMetal2 in the layout, so the corridors cannot be told apart from a missing layer")
    print(f"handoff_corridors: {metal.count()} TopMetal2 shapes on {layers} datatypes in {top.name}")

    # Place the corridors about the die's vertical centre line
    pitch = round(arguments.pitch / dbu)
    half = round(arguments.corridor / dbu) // 2
    strap = (die.left + die.right) // 2 - pitch // 2
    while strap - pitch + half > die.left:
        strap -= pitch
    corridors = db.Region()
    centres = []
    while strap - half < die.right:
        corridors.insert(db.Box(strap - half, die.bottom, strap + half, die.top))
        centres.append(strap)
        strap += pitch

    # Report TopMetal2 inside any corridor
    inside = metal & corridors
    if not inside.is_empty():
        for box in list(inside.each())[:10]:
            print(f"handoff_corridors: TopMetal2 at {box.bbox().to_dtype(dbu)}")
        fail(f"{inside.count()} TopMetal2 pieces inside the strap corridors")
    print(f"PASS handoff_corridors: no TopMetal2 in {len(centres)} corridors of "
          f"{arguments.corridor:g} um at {arguments.pitch:g} um")


if __name__ == "__main__":
    main()
