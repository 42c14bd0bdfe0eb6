# Metal fill on a GDS

import argparse
import multiprocessing
import sys
import time

try:
    import klayout.db as db
except ImportError as error:
    print(f"FAIL: no klayout module for {sys.executable} ({error})", flush=True)
    sys.exit(1)

# Layers with their GDS number and routing direction
LAYERS = {
    "Metal1": (8, "horizontal"),
    "Metal2": (10, "vertical"),
    "Metal3": (30, "horizontal"),
    "Metal4": (50, "vertical"),
    "Metal5": (67, "horizontal"),
}
DRAWING = 0
PIN = 2
FILL = 22
NOFILL = 23

# Fill shapes and spacings of the layout rules, section 5.18
# Fill is 1 to 5 um wide (MFil.a1, MFil.a2), 0.42 um from other fill (MFil.b) and 0.42 um from metal (MFil.c).
# The outline and the kept-out cells are kept 0.42 um clear as well, because the metal on their other side is not
# in view.
SPACE = 0.42
SMALLEST = 1.0
LARGEST = 5.0
GRID = 0.005

layout = None
top = None
room = None
present = None
kept_out = None
kept_cells = []


def say(text):
    print(f"fill: {text}", flush=True)


def parse_arguments(argv):
    parser = argparse.ArgumentParser(description="Add metal fill to the routing gaps of a GDS.")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--layers", default="Metal2,Metal3")
    parser.add_argument("--keep-out", default="RM_IHPSG13_",
                        help="name prefix of the top cell's children whose outline gets no fill")
    parser.add_argument("--tile", type=float, default=100.0, help="tile edge in um")
    parser.add_argument("--maximum", type=float, default=1.0,
                        help="largest share of a tile that metal and fill may cover, as a fraction")
    parser.add_argument("--threads", type=int, default=2)
    arguments = parser.parse_args(argv)
    arguments.layers = [name for name in arguments.layers.split(",") if name]
    for name in arguments.layers:
        if name not in LAYERS:
            parser.error(f"unknown layer {name}")
    if not 0.0 < arguments.maximum <= 1.0:
        parser.error(f"--maximum {arguments.maximum} is no fraction")
    return arguments


# Collect a layer's shapes outside the kept-out cells, whose outlines are blocked whole
def shapes_of(number, datatype):
    index = layout.find_layer(number, datatype)
    if index is None:
        return db.Region()
    shapes = top.begin_shapes_rec(index)
    shapes.unselect_cells(kept_cells)
    return db.Region(shapes)


# Fill one tile of the room
# Rows of fixed shapes reach only part of the narrow and ragged gaps between routes, so the fill takes the room
# itself: every part of it that a 1 um square fits in, cut into pieces of at most 5 um by 0.42 um wide slots,
# first across the routing direction and then along it where a piece is still too wide. The tile is cut 0.21 um
# inside its edges, so that pieces of neighbouring tiles stay 0.42 um apart.
def fill_tile(arguments):
    box, direction, maximum = arguments
    dbu = layout.dbu
    half = int(round(SPACE / 2 / dbu))
    space = int(round(SPACE / dbu))
    smallest = int(round(SMALLEST / 2 / dbu))
    largest = int(round(LARGEST / dbu))
    tile = db.Box(*box)

    # Keep what a 1 um square fits in
    left = room & db.Region(tile.enlarged(-half, -half))
    left = left.sized(-smallest).sized(smallest)

    # Cut across the routing direction, then along it
    across = db.Region()
    along = db.Region()
    for y in range(tile.bottom + largest, tile.top, largest + space):
        slot = db.Box(tile.left, y, tile.right, y + space)
        (across if direction == "vertical" else along).insert(slot)
    for x in range(tile.left + largest, tile.right, largest + space):
        slot = db.Box(x, tile.bottom, x + space, tile.top)
        (along if direction == "vertical" else across).insert(slot)

    # Split the pieces that are too wide
    # A missing upper bound of the bounding-box filters selects nothing, so an outsized one is given.
    unbounded = 1 << 30
    pieces = left - across
    if direction == "vertical":
        wide = pieces.with_bbox_width(largest + 1, unbounded)
    else:
        wide = pieces.with_bbox_height(largest + 1, unbounded)
    pieces = (pieces - wide) + (wide - along)
    pieces = pieces.sized(-smallest).sized(smallest)

    # Cut the pieces that still exceed 5 um both ways, and leave out what stays too large
    large = pieces.with_bbox_max(largest + 1, unbounded)
    if not large.is_empty():
        recut = (large - across - along).sized(-smallest).sized(smallest)
        pieces = (pieces - large) + recut.with_bbox_max(0, largest + 1)

    # Part pieces that the opening left closer than 0.42 um at a corner
    for attempt in range(2):
        close = pieces.isolated_check(space).polygons()
        if close.is_empty():
            break
        pieces = (pieces - close.sized(space)).sized(-smallest).sized(smallest)

    # Drop pieces that are still too close, have a notch under the fill spacing or a neck under 1 um
    faults = pieces.isolated_check(space).polygons() + pieces.notch_check(space).polygons()
    faults += pieces.width_check(2 * smallest).polygons()
    dropped = pieces.interacting(faults)
    pieces -= dropped

    # Put every piece on the 5 nm drawing grid, inside its own outline
    # Pieces cut from the room that the wires leave kept the wires' odd corners, off the drawing grid (run 16).
    # The shrink takes a piece of exactly 1 um under the minimum width (run 18: 49 Metal2 and 46 Metal3 pieces at
    # 0.99 um, M2Fil.a1 and M3Fil.a1), so the width is checked once more on the grid.
    grid = int(round(GRID / dbu))
    pieces = pieces.sized(-grid).snapped(grid, grid)
    narrow = pieces.interacting(pieces.width_check(2 * smallest).polygons())
    pieces -= narrow
    dropped += narrow
    polygons = sorted(pieces.each_merged(), key=lambda polygon: (polygon.bbox().bottom, polygon.bbox().left))

    # Thin out the pieces evenly where metal and fill would cover more than the maximum of the tile
    # The kept-out cells' part of the tile is left out of the sum, so that fill does not crowd beside them.
    capped = False
    if maximum < 1.0:
        open_area = (db.Region(tile) - kept_out).area()
        budget = maximum * open_area - (present & db.Region(tile)).area()
        total = sum(polygon.area() for polygon in polygons)
        # A tile whose metal alone is over the maximum, with no room left for fill, has nothing to thin out.
        capped = total > budget and total > 0
    if capped:
        share = max(budget, 0) / total
        kept = []
        seen = 0
        placed = 0
        for polygon in polygons:
            seen += polygon.area()
            if placed + polygon.area() <= share * seen:
                kept.append(polygon)
                placed += polygon.area()
        polygons = kept
    return [polygon.to_s() for polygon in polygons], dropped.count(), capped


def run(arguments):
    global layout, top, room, present, kept_out, kept_cells

    start = time.time()
    say(f"reading {arguments.source}")
    layout = db.Layout()
    layout.read(arguments.source)
    tops = list(layout.top_cells())
    if len(tops) != 1:
        raise RuntimeError(f"expected one top cell in {arguments.source}, found {len(tops)}")
    top = tops[0]
    dbu = layout.dbu
    outline = top.bbox()
    area = outline.width() * outline.height()
    space = int(round(SPACE / dbu))
    say(f"top cell {top.name}, {outline.width() * dbu:.2f} x {outline.height() * dbu:.2f} um")

    # Keep the cells named by --keep-out free of fill
    kept_out = db.Region()
    for instance in top.each_inst():
        if instance.cell.name.startswith(arguments.keep_out):
            kept_out.insert(instance.bbox())
            kept_cells.append(instance.cell_index)
    if kept_out.is_empty():
        raise RuntimeError(f"no cell named {arguments.keep_out}* placed in {top.name}, so nothing to keep free of fill")
    kept_cells = sorted(set(kept_cells))
    say(f"{kept_out.count()} cells named {arguments.keep_out}* kept free of fill")

    tile = int(round(arguments.tile / dbu))
    tiles = [(x, y, min(x + tile, outline.right), min(y + tile, outline.top))
         for y in range(outline.bottom, outline.top, tile) for x in range(outline.left, outline.right, tile)]
    for name in arguments.layers:
        number, direction = LAYERS[name]
        started = time.time()

        # Find the room, 0.42 um from metal, other fill, the outline and the kept-out cells
        metal = shapes_of(number, DRAWING) + shapes_of(number, PIN)
        metal.merge()
        existing = shapes_of(number, FILL)
        blocked = (metal + existing).sized(space) + shapes_of(number, NOFILL)
        blocked += kept_out.sized(space)
        room = db.Region(outline.enlarged(-space, -space)) - blocked
        before = metal.area() + existing.merged().area()
        say(f"{name}: metal and fill outside {arguments.keep_out}* {100.0 * before / area:.2f}%, "
            f"room {100.0 * room.area() / area:.2f}%, {time.time() - started:.1f} s")

        # Fill the tiles, with workers forked after the room is known
        present = (metal + existing).merged()
        work = [(box, direction, arguments.maximum) for box in tiles]
        pool = multiprocessing.get_context("fork").Pool(arguments.threads) if arguments.threads > 1 else None
        try:
            results = pool.imap(fill_tile, work, 4) if pool else map(fill_tile, work)
            target = top.shapes(layout.layer(number, FILL))
            added = 0
            dropped = 0
            placed_area = 0
            capped = 0
            for pieces, narrow, thinned in results:
                dropped += narrow
                capped += thinned
                for text in pieces:
                    piece = db.Polygon.from_s(text)
                    target.insert(piece)
                    placed_area += piece.area()
                added += len(pieces)
        finally:
            if pool:
                pool.terminate()
        say(f"{name}: {dropped} pieces left out for a neck, a notch or a corner too close to another")
        if arguments.maximum < 1.0:
            say(f"{name}: fill thinned out in {capped} tiles to keep metal and fill at most "
                f"{100.0 * arguments.maximum:.0f}% of a tile")
        say(f"{name}: {added} pieces added, fill {100.0 * placed_area / area:.2f}%, "
            f"metal and fill outside {arguments.keep_out}* {100.0 * (before + placed_area) / area:.2f}%, "
            f"{time.time() - started:.1f} s")

    layout.write(arguments.target)
    say(f"wrote {arguments.target} in {time.time() - start:.1f} s")
    return 0


def main(argv):
    arguments = parse_arguments(argv)
    try:
        return run(arguments)
    except Exception as error:
        print(f"FAIL: {type(error).__name__}: {error}", flush=True)
        return 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
