# Metal density gradient between stepped windows

import argparse
import multiprocessing
import os
import sys
import time
import traceback

try:
    import klayout.db as db
except ImportError as error:
    print(f"FAIL: no klayout module for {sys.executable} ({error})", flush=True)
    sys.exit(1)

# Metal layers with their drawing, fill and slit datatypes
# The kit's density deck counts drawing and fill and removes slits, so the same sum is taken here.
METALS = [
    ("Metal1", 8),
    ("Metal2", 10),
    ("Metal3", 30),
    ("Metal4", 50),
    ("Metal5", 67),
    ("TopMetal1", 126),
    ("TopMetal2", 134),
]
DRAWING = 0
FILL = 22
SLIT = 24

# Window and bound
# The window is the one of rules MFil.h and MFil.k in the SG13G2 Layout Rules, section 5.18, and the step is
# half a window as in the kit's density deck. TopMetal1 and TopMetal2 have only global density rules there
# (sections 5.22 and 5.25), and are measured on the same windows. The layout rules state no gradient limit.
# Their window rules allow 25 to 75 percent, and a bound at that 50 point span could never fire while they
# pass, so the project's bound is 20 points, and the command line may change it.
WINDOW_UM = 800.0
STEP_UM = 400.0
GRADIENT_LIMIT = 0.20

layout = None
top = None
sources = {}


class UsageError(Exception):
    pass


class Parser(argparse.ArgumentParser):

    def error(self, message):
        raise UsageError(message)


def say(text):
    print(f"density_gradient: {text}", flush=True)


def parse_arguments(argv):
    parser = Parser(description="Measure the metal density gradient between neighbouring stepped windows.")
    parser.add_argument("gds")
    parser.add_argument("--top-cell", default="")
    parser.add_argument("--window", type=float, default=WINDOW_UM, help="window edge in um")
    parser.add_argument("--step", type=float, default=STEP_UM, help="window step in um")
    parser.add_argument("--limit", type=float, default=GRADIENT_LIMIT,
                        help="largest density difference between neighbouring windows, as a fraction")
    parser.add_argument("--expect", default=",".join(name for name, _ in METALS),
                        help="comma-separated layers that must carry shapes")
    parser.add_argument("--threads", type=int, default=2)
    arguments = parser.parse_args(argv)
    names = [name for name, _ in METALS]
    arguments.expect = [name for name in arguments.expect.split(",") if name]
    for name in arguments.expect:
        if name not in names:
            raise UsageError(f"unknown layer {name} in --expect")
    if arguments.window <= 0 or arguments.step <= 0 or arguments.step > arguments.window:
        raise UsageError("the step must be positive and no larger than the window")
    if not 0 < arguments.limit < 1:
        raise UsageError("the limit is a fraction between 0 and 1")
    if arguments.threads < 1:
        raise UsageError("at least one thread is needed")
    return arguments


# Window spans along one axis
# Windows start at the lower edge and step on. When the last one stops short of the upper edge, one more is
# placed flush with it, as the kit's density deck does, so that the whole layout is covered.
def spans(low, high, window, step):
    if high - low <= window:
        return [(low, high)]
    count = 1 + (high - low - window) // step
    result = [(low + index * step, low + index * step + window) for index in range(count)]
    if result[-1][1] < high:
        result.append((high - window, high))
    return result


def load(path, top_name):
    global layout, top
    if not os.path.isfile(path):
        raise RuntimeError(f"no layout file {path}")
    layout = db.Layout()
    layout.read(path)
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise RuntimeError(f"no cell {top_name} in {path}")
        return
    tops = list(layout.top_cells())
    if not tops:
        raise RuntimeError(f"no top cell in {path}")
    if len(tops) > 1:
        names = " ".join(cell.name for cell in tops)
        raise RuntimeError(f"several top cells in {path} ({names}), name one with --top-cell")
    top = tops[0]


# Layer indexes with shapes under the top cell
def find_sources():
    found = {}
    for name, number in METALS:
        found[name] = {}
        for kind, datatype in (("drawing", DRAWING), ("fill", FILL), ("slit", SLIT)):
            index = layout.find_layer(number, datatype)
            if index is None:
                continue
            if db.RecursiveShapeIterator(layout, top, index).at_end():
                continue
            found[name][kind] = index
    return found


# Merged metal area of every layer inside one elementary box
def measure(coordinates):
    box = db.Box(*coordinates)
    clip = db.Region(box)
    areas = []
    for name, _ in METALS:
        layer = sources[name]
        metal = db.Region()
        for kind in ("drawing", "fill"):
            if kind in layer:
                metal.insert(db.RecursiveShapeIterator(layout, top, layer[kind], box, False))
        if metal.is_empty():
            areas.append(0)
            continue
        metal &= clip
        if "slit" in layer:
            metal -= db.Region(db.RecursiveShapeIterator(layout, top, layer["slit"], box, False))
        areas.append(metal.area())
    return areas


def percent(value):
    return f"{100.0 * value:6.2f}"


def run(arguments):
    global sources

    start = time.time()
    say(f"reading {arguments.gds}")
    load(arguments.gds, arguments.top_cell)
    dbu = layout.dbu

    # Take the top cell's extent as the die
    # The windows cover the extent, which is the die area when the GDS carries the outline and otherwise the
    # extent of the shapes.
    boundary = top.bbox()
    if boundary.empty() or boundary.width() == 0 or boundary.height() == 0:
        raise RuntimeError(f"top cell {top.name} has no extent")
    say(f"top cell {top.name}, extent ({boundary.left * dbu:.3f}, {boundary.bottom * dbu:.3f}) to "
        f"({boundary.right * dbu:.3f}, {boundary.top * dbu:.3f}) um, read in {time.time() - start:.1f} s")

    # Place the windows
    window = int(round(arguments.window / dbu))
    step = int(round(arguments.step / dbu))
    columns = spans(boundary.left, boundary.right, window, step)
    rows = spans(boundary.bottom, boundary.top, window, step)
    say(f"windows {arguments.window:g} x {arguments.window:g} um stepped by {arguments.step:g} um, "
        f"{len(columns)} columns by {len(rows)} rows")
    if len(columns) * len(rows) < 2:
        raise RuntimeError("the layout holds a single window, so there is no neighbour to compare")
    say(f"gradient bound {100.0 * arguments.limit:.2f} points of density between neighbouring windows")

    # Cut the layout at every window edge
    x_edges = sorted({edge for span in columns for edge in span})
    y_edges = sorted({edge for span in rows for edge in span})
    boxes = [(x_edges[i], y_edges[j], x_edges[i + 1], y_edges[j + 1])
             for j in range(len(y_edges) - 1) for i in range(len(x_edges) - 1)]

    # Find the layers
    sources = find_sources()
    missing = []
    for name, number in METALS:
        kinds = [kind for kind in ("drawing", "fill", "slit") if kind in sources[name]]
        if "drawing" in kinds or "fill" in kinds:
            say(f"{name} ({number}): {', '.join(kinds)}")
            continue
        sources[name] = {}
        if name in arguments.expect:
            say(f"{name} ({number}): no drawing or fill shapes, but this level must have them")
            missing.append(name)
        else:
            say(f"{name} ({number}): no drawing or fill shapes, none expected on this level")

    # Measure the elementary boxes
    say(f"measuring {len(boxes)} boxes on {arguments.threads} threads")
    areas = []
    per_row = len(x_edges) - 1
    pool = multiprocessing.get_context("fork").Pool(arguments.threads) if arguments.threads > 1 else None
    try:
        measured = pool.imap(measure, boxes) if pool else map(measure, boxes)
        for result in measured:
            areas.append(result)
            if len(areas) % per_row == 0:
                say(f"box row {len(areas) // per_row} of {len(y_edges) - 1} done, {time.time() - start:.1f} s")
    finally:
        if pool:
            pool.terminate()
    cell_area = {}
    for coordinates, result in zip(boxes, areas):
        cell_area[(coordinates[0], coordinates[1])] = result

    # Sum the boxes into windows
    def window_density(column, row, layer_index):
        left, right = column
        bottom, upper = row
        metal = 0
        for i in range(x_edges.index(left), x_edges.index(right)):
            for j in range(y_edges.index(bottom), y_edges.index(upper)):
                metal += cell_area[(x_edges[i], y_edges[j])][layer_index]
        return metal / ((right - left) * (upper - bottom))

    results = []
    for layer_index, (name, _) in enumerate(METALS):
        if not sources[name]:
            continue
        density = [[window_density(column, row, layer_index) for column in columns] for row in rows]

        # Print the window grid, top row first
        print(f"\n{name} density in percent per window, by lower left corner in um", flush=True)
        header = " ".join(f"{column[0] * dbu:6.1f}" for column in columns)
        print(f"{'y / x':>8} {header}", flush=True)
        for row_index in reversed(range(len(rows))):
            values = " ".join(percent(value) for value in density[row_index])
            print(f"{rows[row_index][0] * dbu:8.1f} {values}", flush=True)

        # Find the largest step between neighbours
        worst = (-1.0, None, None)
        for j in range(len(rows)):
            for i in range(len(columns)):
                for other_i, other_j in ((i + 1, j), (i, j + 1)):
                    if other_i >= len(columns) or other_j >= len(rows):
                        continue
                    difference = abs(density[j][i] - density[other_j][other_i])
                    if difference > worst[0]:
                        worst = (difference, (i, j), (other_i, other_j))
        values = [value for row in density for value in row]
        results.append((name, min(values), max(values), worst, worst[0] <= arguments.limit))

    # Summarize per layer
    def corner(position):
        i, j = position
        return f"({columns[i][0] * dbu:.1f}, {rows[j][0] * dbu:.1f})"

    print(flush=True)
    print(f"{'layer':<10} {'min %':>7} {'max %':>7} {'gradient':>9}  {'between windows at':<34} result", flush=True)
    for name, low, high, worst, passed in results:
        pair = f"{corner(worst[1])} {corner(worst[2])}"
        verdict = "PASS" if passed else "FAIL"
        print(f"{name:<10} {percent(low):>7} {percent(high):>7} {percent(worst[0]):>9}  {pair:<34} {verdict}",
              flush=True)
    for name in missing:
        print(f"{name:<10} {'':>7} {'':>7} {'':>9}  {'no shapes':<34} FAIL", flush=True)
    for name, _ in METALS:
        if not sources[name] and name not in missing:
            print(f"{name:<10} {'':>7} {'':>7} {'':>9}  {'no shapes, none expected':<34} -", flush=True)

    steep = [name for name, _, _, _, passed in results if not passed]
    say(f"finished in {time.time() - start:.1f} s")
    bound = f"{100.0 * arguments.limit:.2f} points"
    problems = []
    if steep:
        problems.append(f"density gradient over {bound} on {' '.join(steep)}")
    if missing:
        problems.append(f"no shapes on {' '.join(missing)}")
    if not results:
        problems.append("no metal layer to measure")
    if problems:
        print(f"FAIL: {', '.join(problems)}", flush=True)
        return 1
    print(f"PASS: density gradient within {bound} on {len(results)} layers", flush=True)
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
