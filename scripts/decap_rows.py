# Density of the dense rows under finely stepped windows

import argparse
import multiprocessing
import os
import sys
import time
import traceback

try:
    import klayout.db as db
    import numpy
except ImportError as error:
    print(f"FAIL: missing module for {sys.executable} ({error})", flush=True)
    sys.exit(1)

# Layers that decap cells make dense, with the datatypes that the kit's density deck counts
# Activ adds its fill and mask shapes, GatPoly its fill, and Metal1 its fill less its slits.
LAYERS = [
    ("Activ", [(1, 0), (1, 20), (1, 22)], []),
    ("GatPoly", [(5, 0), (5, 22)], []),
    ("Metal1", [(8, 0), (8, 22)], [(8, 24)]),
]

# Window limits of the SG13G2 Layout Rules
# AFil.g2 and AFil.g3 (section 5.6) bound Activ and M1Fil.h and M1Fil.k (section 5.18) bound Metal1 in any
# 800 x 800 um chip area. GatPoly has only its global minimum GFil.g (section 5.9), so it is printed alone.
WINDOW_LIMITS = {
    "Activ": (0.25, 0.65, "AFil.g2/g3"),
    "Metal1": (0.25, 0.75, "M1Fil.h/k"),
}
WINDOW_UM = 800.0
BAND_KINDS = ("decap_band", "macro_edge", "pin_row")

layout = None
top = None
indexes = {}
grid = None


class UsageError(Exception):
    pass


class Parser(argparse.ArgumentParser):

    def error(self, message):
        raise UsageError(message)


def say(text):
    print(f"decap_rows: {text}", flush=True)


def parse_arguments(argv):
    parser = Parser(description="Measure the dense rows of a layout under windows stepped by about one row.")
    parser.add_argument("gds")
    parser.add_argument("bands", help="rows to measure, one a line: KIND NAME X0 Y0 X1 Y1 in um")
    parser.add_argument("--window", type=float, default=WINDOW_UM, help="window edge in um")
    parser.add_argument("--rows-per-step", type=float, default=1.0,
                        help="window step in row heights, which sets the pixel of the scan")
    parser.add_argument("--row-height", type=float, default=3.78, help="row height in um")
    parser.add_argument("--threads", type=int, default=2)
    arguments = parser.parse_args(argv)
    if arguments.window <= 0 or arguments.row_height <= 0 or arguments.rows_per_step <= 0:
        raise UsageError("window, row height and step must be positive")
    if arguments.threads < 1:
        raise UsageError("at least one thread is needed")
    return arguments


def read_bands(path):
    if not os.path.isfile(path):
        raise RuntimeError(f"no band file {path}")
    bands = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 6 or fields[0] not in BAND_KINDS:
                raise RuntimeError(f"{path}:{number}: not KIND NAME X0 Y0 X1 Y1 with KIND in {BAND_KINDS}")
            try:
                corners = [float(value) for value in fields[2:]]
            except ValueError:
                raise RuntimeError(f"{path}:{number}: a corner is not a number")
            if corners[2] <= corners[0] or corners[3] <= corners[1]:
                raise RuntimeError(f"{path}:{number}: the band has no area")
            bands.append((fields[0], fields[1], corners))
    for kind in ("macro_edge", "pin_row"):
        if not any(band[0] == kind for band in bands):
            raise RuntimeError(f"{path} names no {kind.replace('_', ' ')}")
    return bands


# Merged area of one layer inside a box
def layer_area(name, box):
    clip = db.Region(box)
    shapes = db.Region()
    for index in indexes[name][0]:
        shapes.insert(db.RecursiveShapeIterator(layout, top, index, box, False))
    if shapes.is_empty():
        return 0
    shapes &= clip
    for index in indexes[name][1]:
        shapes -= db.Region(db.RecursiveShapeIterator(layout, top, index, box, False))
    return shapes.area()


# Rasterize one tile of pixels on every layer
def rasterize(tile):
    column, row, count_x, count_y = tile
    origin_x, origin_y, pixel = grid
    left = origin_x + column * pixel
    bottom = origin_y + row * pixel
    box = db.Box(left, bottom, left + count_x * pixel, bottom + count_y * pixel)
    result = []
    for name, _, _ in LAYERS:
        shapes = db.Region()
        for index in indexes[name][0]:
            shapes.insert(db.RecursiveShapeIterator(layout, top, index, box, False))
        shapes &= db.Region(box)
        for index in indexes[name][1]:
            shapes -= db.Region(db.RecursiveShapeIterator(layout, top, index, box, False))
        shapes.merge()
        pixels = shapes.rasterize(db.Point(left, bottom), db.Vector(pixel, pixel), count_x, count_y)
        result.append(numpy.array(pixels, dtype=float).reshape(count_y, count_x))
    return tile, result


def summed(array):
    table = numpy.zeros((array.shape[0] + 1, array.shape[1] + 1))
    table[1:, 1:] = array.cumsum(0).cumsum(1)
    return table


def run(arguments):
    global layout, top, indexes, grid

    start = time.time()
    if not os.path.isfile(arguments.gds):
        raise RuntimeError(f"no layout file {arguments.gds}")
    bands = read_bands(arguments.bands)
    say(f"reading {arguments.gds}")
    layout = db.Layout()
    layout.read(arguments.gds)
    tops = list(layout.top_cells())
    if len(tops) != 1:
        raise RuntimeError(f"{len(tops)} top cells in {arguments.gds}, one expected")
    top = tops[0]
    dbu = layout.dbu
    extent = top.bbox()
    if extent.empty():
        raise RuntimeError(f"top cell {top.name} is empty")
    say(f"top cell {top.name}, extent ({extent.left * dbu:.2f}, {extent.bottom * dbu:.2f}) to "
        f"({extent.right * dbu:.2f}, {extent.top * dbu:.2f}) um, {len(bands)} bands")

    # Find the layers
    for name, drawn, removed in LAYERS:
        found = [layout.find_layer(*pair) for pair in drawn]
        found = [index for index in found if index is not None
                 and not db.RecursiveShapeIterator(layout, top, index).at_end()]
        cut = [layout.find_layer(*pair) for pair in removed]
        cut = [index for index in cut if index is not None]
        if not found:
            raise RuntimeError(f"no {name} shapes under {top.name}")
        indexes[name] = (found, cut)

    # Choose the pixel
    # Density Requirements at 28 nm (on window and step size) shows that a row of dense cells moves a stepped
    # window most when the step nears the row height. The pixel divides the window exactly and is as close to
    # the chosen step as that allows, so a window moves by about one row from one position to the next.
    per_window = max(2, int(round(arguments.window / (arguments.rows_per_step * arguments.row_height))))
    pixel = int(round(arguments.window / per_window / dbu))
    window = per_window * pixel
    count_x = -(-extent.width() // pixel)
    count_y = -(-extent.height() // pixel)
    if extent.width() < window or extent.height() < window:
        raise RuntimeError(f"the layout is smaller than one {arguments.window:g} um window")
    grid = (extent.left, extent.bottom, pixel)
    say(f"pixel {pixel * dbu:.4f} um, {per_window} to a {window * dbu:.2f} um window, {count_x} x {count_y} pixels")

    # Rasterize the layers tile by tile
    tile_pixels = 64
    tiles = [(column, row, min(tile_pixels, count_x - column), min(tile_pixels, count_y - row))
             for row in range(0, count_y, tile_pixels) for column in range(0, count_x, tile_pixels)]
    planes = [numpy.zeros((count_y, count_x)) for _ in LAYERS]
    say(f"rasterizing {len(tiles)} tiles on {arguments.threads} threads")
    pool = multiprocessing.get_context("fork").Pool(arguments.threads) if arguments.threads > 1 else None
    try:
        done = 0
        for tile, result in (pool.imap_unordered(rasterize, tiles) if pool else map(rasterize, tiles)):
            column, row, width, height = tile
            for plane, pixels in zip(planes, result):
                plane[row:row + height, column:column + width] = pixels
            done += 1
            if done % 20 == 0 or done == len(tiles):
                say(f"{done} of {len(tiles)} tiles, {time.time() - start:.1f} s")
    finally:
        if pool:
            pool.terminate()

    # Sum the pixels into every window position
    # Pixels beyond the upper and right edges are cut to the extent, so that a window flush with an edge
    # divides by its true area.
    inside = numpy.full((count_y, count_x), float(pixel * pixel))
    inside[:, -1] = pixel * (extent.width() - (count_x - 1) * pixel)
    inside[-1, :] = pixel * (extent.height() - (count_y - 1) * pixel)
    inside[-1, -1] = (extent.width() - (count_x - 1) * pixel) * (extent.height() - (count_y - 1) * pixel)
    inside_table = summed(inside)
    window_area = (inside_table[per_window:, per_window:] - inside_table[:-per_window, per_window:]
                   - inside_table[per_window:, :-per_window] + inside_table[:-per_window, :-per_window])
    densities = {}
    for (name, _, _), plane in zip(LAYERS, planes):
        table = summed(plane)
        metal = (table[per_window:, per_window:] - table[:-per_window, per_window:]
                 - table[per_window:, :-per_window] + table[:-per_window, :-per_window])
        densities[name] = metal / window_area
    positions_y, positions_x = densities["Activ"].shape
    say(f"{positions_x} x {positions_y} window positions")

    # Print the scan over the whole layout
    print(f"\nEvery {window * dbu:.0f} um window stepped by {pixel * dbu:.3f} um", flush=True)
    print(f"{'layer':<8} {'min %':>7} {'max %':>7} {'rule':<16} {'step %':>7}", flush=True)
    for name, _, _ in LAYERS:
        values = densities[name]
        step = max(numpy.abs(numpy.diff(values, axis=0)).max(), numpy.abs(numpy.diff(values, axis=1)).max())
        rule = WINDOW_LIMITS.get(name)
        rule_text = f"{100 * rule[0]:.0f}-{100 * rule[1]:.0f} {rule[2]}" if rule else "no window rule"
        print(f"{name:<8} {100 * values.min():7.2f} {100 * values.max():7.2f} {rule_text:<16} {100 * step:7.3f}",
              flush=True)

    # Measure each band and the windows over it
    # A window is over a band when it overlaps it. The step is the largest change between two window positions
    # one pixel apart, both over the band, which is what one row more or less does to the window.
    print(f"\nDense rows: band density, and the {window * dbu:.0f} um windows over the band", flush=True)
    print(f"{'kind':<12} {'band':<34} {'y um':>16} {'x um':>18} {'layer':<8} {'band %':>7} {'min %':>7} "
          f"{'max %':>7} {'step %':>7} result", flush=True)
    failures = []
    for kind, name, corners in bands:
        box = db.Box(*[int(round(value / dbu)) for value in corners])
        if not extent.contains(box.p1) or not extent.contains(box.p2):
            raise RuntimeError(f"band {name} reaches outside the extent of {top.name}")
        first_x = max(0, (box.left - extent.left) // pixel - per_window + 1)
        last_x = min(positions_x - 1, (box.right - 1 - extent.left) // pixel)
        first_y = max(0, (box.bottom - extent.bottom) // pixel - per_window + 1)
        last_y = min(positions_y - 1, (box.top - 1 - extent.bottom) // pixel)
        for layer_name, _, _ in LAYERS:
            band_density = layer_area(layer_name, box) / box.area()
            values = densities[layer_name][first_y:last_y + 1, first_x:last_x + 1]
            step = 0.0
            if values.shape[0] > 1:
                step = max(step, numpy.abs(numpy.diff(values, axis=0)).max())
            if values.shape[1] > 1:
                step = max(step, numpy.abs(numpy.diff(values, axis=1)).max())
            verdict = "-"
            rule = WINDOW_LIMITS.get(layer_name)
            if rule:
                verdict = "PASS"
                if values.min() < rule[0] or values.max() > rule[1]:
                    verdict = f"FAIL {rule[2]}"
                    failures.append(f"{name} {layer_name}")
            y_text = f"{corners[1]:.2f}-{corners[3]:.2f}"
            x_text = f"{corners[0]:.2f}-{corners[2]:.2f}"
            print(f"{kind:<12} {name:<34} {y_text:>16} {x_text:>18} {layer_name:<8} {100 * band_density:7.2f} "
                  f"{100 * values.min():7.2f} {100 * values.max():7.2f} {100 * step:7.3f} {verdict}", flush=True)

    say(f"finished in {time.time() - start:.1f} s")
    if failures:
        print(f"FAIL: windows over dense rows break the window rules on {', '.join(failures)}", flush=True)
        return 1
    print(f"PASS: every {window * dbu:.0f} um window over {len(bands)} dense bands, stepped by {pixel * dbu:.3f} um, "
          f"within the Activ and Metal1 window rules", flush=True)
    return 0


def main(argv):
    try:
        arguments = parse_arguments(argv)
        return run(arguments)
    except UsageError as error:
        print(f"FAIL: usage, {error}", flush=True)
    except Exception as error:
        traceback.print_exc()
        print(f"FAIL: {type(error).__name__}: {error}", flush=True)
    return 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
