# Metal density and its gradient between stepped windows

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

# Density limits of the SG13G2 Layout Rules
# Global rules M1.j and M1.k (section 5.16), Mn.j and Mn.k (5.17), TM1.c and TM1.d (5.22), TM2.c and TM2.d (5.25),
# and the window rules MFil.h and MFil.k (5.18), which cover Metal1 to Metal5 only.
GLOBAL_LIMITS = {
    "Metal1": (0.35, 0.60, "M1.j/k"),
    "Metal2": (0.35, 0.60, "M2.j/k"),
    "Metal3": (0.35, 0.60, "M3.j/k"),
    "Metal4": (0.35, 0.60, "M4.j/k"),
    "Metal5": (0.35, 0.60, "M5.j/k"),
    "TopMetal1": (0.25, 0.70, "TM1.c/d"),
    "TopMetal2": (0.25, 0.70, "TM2.c/d"),
}
WINDOW_LIMITS = {
    "Metal1": (0.25, 0.75, "M1Fil.h/k"),
    "Metal2": (0.25, 0.75, "M2Fil.h/k"),
    "Metal3": (0.25, 0.75, "M3Fil.h/k"),
    "Metal4": (0.25, 0.75, "M4Fil.h/k"),
    "Metal5": (0.25, 0.75, "M5Fil.h/k"),
}

layout = None
top = None
sources = {}


class UsageError(Exception):
    pass


class Parser(argparse.ArgumentParser):

    def error(self, message):
        raise UsageError(message)


class Area:

    def __init__(self, name, box, whole):
        self.name = name
        self.box = box
        self.whole = whole
        self.columns = []
        self.rows = []


def say(text):
    print(f"density_gradient: {text}", flush=True)


def parse_arguments(argv):
    parser = Parser(description="Measure metal density and its gradient between neighbouring stepped windows.")
    parser.add_argument("gds")
    parser.add_argument("--top-cell", default="")
    parser.add_argument("--window", type=float, default=WINDOW_UM, help="window edge in um")
    parser.add_argument("--step", type=float, default=STEP_UM, help="window step in um")
    parser.add_argument("--limit", type=float, default=GRADIENT_LIMIT,
                        help="largest density difference between neighbouring windows, as a fraction")
    parser.add_argument("--expect", default=",".join(name for name, _ in METALS),
                        help="comma-separated layers that must carry shapes")
    parser.add_argument("--region", action="append", default=[], metavar="NAME=X0,Y0,X1,Y1",
                        help="a part of the layout, in um, held to the window limits on its own")
    parser.add_argument("--instances", default="", metavar="CELL=NAME,NAME",
                        help="a region at each placement of CELL, named west to east")
    parser.add_argument("--strip", default="", metavar="NAME",
                        help="a region of the full width below the placements of --instances")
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
    regions = []
    for text in arguments.region:
        name, _, corners = text.partition("=")
        try:
            values = [float(value) for value in corners.split(",")]
        except ValueError:
            raise UsageError(f"region {text} is not NAME=X0,Y0,X1,Y1")
        if not name or len(values) != 4 or values[2] <= values[0] or values[3] <= values[1]:
            raise UsageError(f"region {text} is not NAME=X0,Y0,X1,Y1 with X1 > X0 and Y1 > Y0")
        regions.append((name, values))
    arguments.region = regions
    if arguments.instances:
        cell, _, names_text = arguments.instances.partition("=")
        instance_names = [name for name in names_text.split(",") if name]
        if not cell or not instance_names:
            raise UsageError(f"--instances {arguments.instances} is not CELL=NAME,NAME")
        arguments.instances = (cell, instance_names)
    if arguments.strip and not arguments.instances:
        raise UsageError("--strip needs --instances")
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


# Regions of the placements of one cell, and the strip below them
def instance_regions(arguments, boundary):
    cell_name, names = arguments.instances
    cell = layout.cell(cell_name)
    if cell is None:
        raise RuntimeError(f"no cell {cell_name} in {arguments.gds}")
    boxes = []
    for instance in top.each_inst():
        if instance.cell_index != cell.cell_index():
            continue
        for array_member in instance.cell_inst.each_trans():
            boxes.append(cell.bbox().transformed(array_member))
    if len(boxes) != len(names):
        raise RuntimeError(f"{len(boxes)} placements of {cell_name} under {top.name}, {len(names)} names given")
    boxes.sort(key=lambda box: (box.left, box.bottom))
    regions = list(zip(names, boxes))
    if arguments.strip:
        floor = min(box.bottom for box in boxes)
        if floor <= boundary.bottom:
            raise RuntimeError(f"no room below the placements of {cell_name} for the strip")
        regions.append((arguments.strip, db.Box(boundary.left, boundary.bottom, boundary.right, floor)))
    return regions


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
    # extent of the shapes. The kit's deck takes the same extent when the GDS has no prBoundary drawing shape.
    boundary = top.bbox()
    if boundary.empty() or boundary.width() == 0 or boundary.height() == 0:
        raise RuntimeError(f"top cell {top.name} has no extent")
    say(f"top cell {top.name}, extent ({boundary.left * dbu:.3f}, {boundary.bottom * dbu:.3f}) to "
        f"({boundary.right * dbu:.3f}, {boundary.top * dbu:.3f}) um, read in {time.time() - start:.1f} s")

    # Collect the die and its regions
    areas = [Area(top.name, boundary, True)]
    named = [(name, db.Box(*[int(round(value / dbu)) for value in values])) for name, values in arguments.region]
    if arguments.instances:
        named += instance_regions(arguments, boundary)
    for name, box in named:
        if not boundary.contains(box.p1) or not boundary.contains(box.p2):
            raise RuntimeError(f"region {name} reaches outside the extent of {top.name}")
        if any(area.name == name for area in areas):
            raise RuntimeError(f"region {name} is named twice")
        areas.append(Area(name, box, False))

    # Place the windows of every area
    window = int(round(arguments.window / dbu))
    step = int(round(arguments.step / dbu))
    for area in areas:
        area.columns = spans(area.box.left, area.box.right, window, step)
        area.rows = spans(area.box.bottom, area.box.top, window, step)
        say(f"{area.name}: ({area.box.left * dbu:.2f}, {area.box.bottom * dbu:.2f}) to "
            f"({area.box.right * dbu:.2f}, {area.box.top * dbu:.2f}) um, {len(area.columns)} columns by "
            f"{len(area.rows)} rows of windows")
    say(f"windows {arguments.window:g} x {arguments.window:g} um stepped by {arguments.step:g} um")
    if len(areas[0].columns) * len(areas[0].rows) < 2:
        raise RuntimeError("the layout holds a single window, so there is no neighbour to compare")
    for area in areas[1:]:
        if len(area.columns) * len(area.rows) < 2:
            raise RuntimeError(f"region {area.name} holds a single window, so there is no neighbour to compare")
        if area.box.width() < window or area.box.height() < window:
            say(f"{area.name}: narrower than a window, so its windows are cut to its own size")
    say(f"gradient bound {100.0 * arguments.limit:.2f} points of density between neighbouring windows")

    # Cut the layout at every window edge
    x_edges = sorted({edge for area in areas for span in area.columns for edge in span})
    y_edges = sorted({edge for area in areas for span in area.rows for edge in span})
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
    measured_areas = []
    per_row = len(x_edges) - 1
    pool = multiprocessing.get_context("fork").Pool(arguments.threads) if arguments.threads > 1 else None
    try:
        measured = pool.imap(measure, boxes) if pool else map(measure, boxes)
        for result in measured:
            measured_areas.append(result)
            if len(measured_areas) % per_row == 0:
                say(f"box row {len(measured_areas) // per_row} of {len(y_edges) - 1} done, "
                    f"{time.time() - start:.1f} s")
    finally:
        if pool:
            pool.terminate()
    cell_area = {}
    for coordinates, result in zip(boxes, measured_areas):
        cell_area[(coordinates[0], coordinates[1])] = result

    # Sum the boxes inside a rectangle
    def density(x_span, y_span, layer_index):
        left, right = x_span
        bottom, upper = y_span
        metal = 0
        for i in range(x_edges.index(left), x_edges.index(right)):
            for j in range(y_edges.index(bottom), y_edges.index(upper)):
                metal += cell_area[(x_edges[i], y_edges[j])][layer_index]
        return metal / ((right - left) * (upper - bottom))

    results = []
    for area in areas:
        for layer_index, (name, _) in enumerate(METALS):
            if not sources[name]:
                continue
            whole = density((area.box.left, area.box.right), (area.box.bottom, area.box.top), layer_index)
            grid = [[density(column, row, layer_index) for column in area.columns] for row in area.rows]

            # Print the window grid, top row first
            print(f"\n{area.name}, {name} density in percent per window, by lower left corner in um", flush=True)
            header = " ".join(f"{column[0] * dbu:7.1f}" for column in area.columns)
            print(f"{'y / x':>8} {header}", flush=True)
            for row_index in reversed(range(len(area.rows))):
                values = " ".join(f"{percent(value):>7}" for value in grid[row_index])
                print(f"{area.rows[row_index][0] * dbu:8.1f} {values}", flush=True)

            # Find the largest step between neighbours
            worst = (-1.0, None, None)
            for j in range(len(area.rows)):
                for i in range(len(area.columns)):
                    for other_i, other_j in ((i + 1, j), (i, j + 1)):
                        if other_i >= len(area.columns) or other_j >= len(area.rows):
                            continue
                        difference = abs(grid[j][i] - grid[other_j][other_i])
                        if difference > worst[0]:
                            worst = (difference, (i, j), (other_i, other_j))
            values = [value for row in grid for value in row]

            # Judge the gradient everywhere and a region's windows against the window rules
            # The kit's deck, run by sign-off's drc, judges the whole layout's global and window density.
            problems = []
            if worst[0] > arguments.limit:
                problems.append("gradient")
            if not area.whole and name in WINDOW_LIMITS:
                low, high, _ = WINDOW_LIMITS[name]
                if min(values) < low:
                    problems.append("window min")
                if max(values) > high:
                    problems.append("window max")
            results.append((area, name, whole, min(values), max(values), worst, problems))

    # Summarize per area and layer
    def corner(area, position):
        i, j = position
        return f"({area.columns[i][0] * dbu:.1f}, {area.rows[j][0] * dbu:.1f})"

    def bounds(limits, name):
        if name not in limits:
            return "-"
        low, high, rule = limits[name]
        return f"{100 * low:.0f}-{100 * high:.0f} {rule}"

    print(flush=True)
    print("Global and window limits are those of the SG13G2 Layout Rules. A region is judged on its windows and",
          flush=True)
    print("gradient, the whole layout on its gradient, and the kit's deck in sign-off's drc judges the rest.",
          flush=True)
    print(flush=True)
    print(f"{'area':<14} {'layer':<10} {'all %':>7} {'global rule':<16} {'min %':>7} {'max %':>7} "
          f"{'window rule':<16} {'gradient':>9}  {'between windows at':<34} result", flush=True)
    for area, name, whole, low, high, worst, problems in results:
        if worst[1] is None:
            pair = "a single window"
        else:
            pair = f"{corner(area, worst[1])} {corner(area, worst[2])}"
        verdict = "FAIL " + ", ".join(problems) if problems else "PASS"
        print(f"{area.name:<14} {name:<10} {percent(whole):>7} {bounds(GLOBAL_LIMITS, name):<16} "
              f"{percent(low):>7} {percent(high):>7} {bounds(WINDOW_LIMITS, name):<16} {percent(worst[0]):>9}  "
              f"{pair:<34} {verdict}", flush=True)
    for name in missing:
        print(f"{top.name:<14} {name:<10} {'no shapes':>7} FAIL", flush=True)
    for name, _ in METALS:
        if not sources[name] and name not in missing:
            print(f"{top.name:<14} {name:<10} {'no shapes, none expected':>7} -", flush=True)

    say(f"finished in {time.time() - start:.1f} s")
    bound = f"{100.0 * arguments.limit:.2f} points"
    steep = [f"{area.name} {name}" for area, name, _, _, _, _, problems in results if "gradient" in problems]
    thin = [f"{area.name} {name}" for area, name, _, _, _, _, problems in results if "window min" in problems]
    dense = [f"{area.name} {name}" for area, name, _, _, _, _, problems in results if "window max" in problems]
    problems = []
    if steep:
        problems.append(f"density gradient over {bound} on {', '.join(steep)}")
    if thin:
        problems.append(f"windows under the window rule's minimum on {', '.join(thin)}")
    if dense:
        problems.append(f"windows over the window rule's maximum on {', '.join(dense)}")
    if missing:
        problems.append(f"no shapes on {' '.join(missing)}")
    if not results:
        problems.append("no metal layer to measure")
    if problems:
        print(f"FAIL: {'; '.join(problems)}", flush=True)
        return 1
    layers = len([name for name, _ in METALS if sources[name]])
    if len(areas) > 1:
        print(f"PASS: density gradient within {bound} on {layers} layers, and the windows of "
              f"{len(areas) - 1} regions within the window rules", flush=True)
    else:
        print(f"PASS: density gradient within {bound} on {layers} layers", flush=True)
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
