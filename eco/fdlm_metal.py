# Top metal-only ECO
"""Metal-only ECO of the top's routed database, on TopMetal1 and TopMetal2 alone (openroad -python -no_splash).

Each shape that changes is found by querying the database, never by coordinates.
Rules (their figures stand beside the code that applies them):
  Slt.c.TM1  TopMetal1 wider than 30 um needs slits. Each supply plate of the top wider than that is replaced by
             straps of at most 28 um, with 2 um gaps (TM1.b asks 1.64 um). A gap keeps 1 um from every via on the
             plate (as Slt.h3 asks of a slit) and never cuts a shape of the net that runs along the plate, so the
             straps stay joined by the shapes that cross them.
  TM2Fil.b   TopMetal2 fill shapes stand at least 3 um apart, as a Euclidean distance. Of each closer pair, among
             the top's fill and against the partitions' fill read at each placed partition, the top's shape is
             trimmed on its facing side (of two top shapes, the eastern or northern one).
  TM2Fil.a   A trimmed fill shape narrower than 5 um is removed. Fill is never enlarged or added.
Steps:
  1. Read the top's and the partition's databases, and place the partition's fill at each instance.
  2. Count the vias that land on each supply net's TopMetal1.
  3. Split the wide plates, then trim or remove the close fill.
  4. Count the vias again. Each supply net must keep exactly the same set.
  5. Run the checks and write the database, or write nothing if any check fails.
Checks, each of which fails the run:
  - No supply net's TopMetal1 covers a 30 um square, read on a 0.5 um raster that counts a pixel as covered when
    any shape touches it (so a plate reads up to one pixel wider than it is).
  - Every via of a supply net that lands on TopMetal1 is covered there by its own net's shapes.
  - No two TopMetal2 fill shapes stand closer than 3 um, and none is narrower than 5 um.
With --check-only the database is checked as it is and nothing is written (release 1.0.1's database fails).
"""
import argparse
import math
import sys

import numpy
import odb


def parse():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--odb", required=True, help="routed top database to read")
    parser.add_argument("--out", help="database to write")
    parser.add_argument("--partition-odb", required=True, help="the partition's final database, for its fill")
    parser.add_argument("--report", required=True, help="text report of what was changed and checked")
    parser.add_argument("--check-only", action="store_true")
    return parser.parse_args()


class Report:
    def __init__(self, path):
        self.path = path
        self.lines = []
        self.failures = 0

    def say(self, text):
        print("eco: " + text, flush=True)
        self.lines.append("eco: " + text)

    def fail(self, text):
        print("FAIL eco: " + text, flush=True)
        self.lines.append("FAIL eco: " + text)
        self.failures += 1

    def write(self):
        with open(self.path, "w") as stream:
            stream.write("\n".join(self.lines) + "\n")


# Manufacturing grid
GRID = 0.005


def box_rect(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def subtract(rects, cut):
    """Pieces of each rectangle outside a cut rectangle."""
    result = []
    for rect in rects:
        if not overlaps(rect, cut):
            result.append(rect)
            continue
        x1, y1, x2, y2 = rect
        middle_low, middle_high = max(x1, cut[0]), min(x2, cut[2])
        for piece in ((x1, y1, middle_low, y2), (middle_high, y1, x2, y2),
                      (middle_low, y1, middle_high, min(y2, cut[1])), (middle_low, max(y1, cut[3]), middle_high, y2)):
            if piece[2] > piece[0] and piece[3] > piece[1]:
                result.append(piece)
    return result


class Design:
    def __init__(self, path):
        self.db = odb.dbDatabase.create()
        odb.read_db(self.db, path)
        self.block = self.db.getChip().getBlock()
        self.tech = self.db.getTech()
        self.dbu = self.block.getDbUnitsPerMicron()
        self.top_metal1 = self.tech.findLayer("TopMetal1")
        self.top_metal2 = self.tech.findLayer("TopMetal2")

    def to_dbu(self, microns):
        return int(round(microns * self.dbu))

    def um(self, value):
        return value / self.dbu

    def supply_nets(self):
        return sorted((net for net in self.block.getNets() if net.getSigType() in ("POWER", "GROUND")),
                      key=lambda net: net.getName())

    def via_layers(self, box):
        via = box.getTechVia() or box.getBlockVia()
        return via.getBottomLayer(), via.getTopLayer()

    def metal1_shapes(self, net):
        """TopMetal1 shapes of a net's special wiring and pins, as (rect, sbox or None), and its vias on the layer."""
        shapes, vias = [], []
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    if self.top_metal1 in self.via_layers(box):
                        vias.append(box)
                elif box.getTechLayer() == self.top_metal1:
                    shapes.append((box_rect(box), box))
        bterm = self.block.findBTerm(net.getName())
        if bterm is not None:
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    if box.getTechLayer() == self.top_metal1:
                        shapes.append((box_rect(box), None))
        return shapes, vias

    def metal2_fills(self):
        return [fill for fill in self.block.getFills() if fill.getTechLayer() == self.top_metal2]


def fill_rect(fill):
    rect = fill.getRect()
    return (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


# TopMetal1

# Slt.c.TM1: widest TopMetal1 without a slit
SLIT_FREE_WIDTH = 30.0

# Straps and gaps that replace a plate (TM1.b, TopMetal1 space, is 1.64 um; Slt.h3 keeps a slit 1 um from a via)
STRAP_WIDTH = 28.0
STRAP_GAP = 2.0
VIA_CLEARANCE = 1.0
MIN_STRAP = 5.0

# Raster of the coverage check
RASTER = 0.5

def plate_splits(design, net, plate, shapes, vias, options, report):
    """Straps that replace one plate, along its long side, or None where no legal split exists."""
    rect = plate
    vertical = (rect[3] - rect[1]) >= (rect[2] - rect[0])
    # across: the coordinate that the straps divide; along: their length
    if vertical:
        across_low, across_high, along_low, along_high = rect[0], rect[2], rect[1], rect[3]
    else:
        across_low, across_high, along_low, along_high = rect[1], rect[3], rect[0], rect[2]

    def across_range(other):
        return (other[0], other[2]) if vertical else (other[1], other[3])

    def along_range(other):
        return (other[1], other[3]) if vertical else (other[0], other[2])

    limit = design.to_dbu(STRAP_WIDTH)
    gap = design.to_dbu(STRAP_GAP)
    clearance = design.to_dbu(VIA_CLEARANCE)
    minimum = design.to_dbu(MIN_STRAP)
    grid = design.to_dbu(GRID)

    # Places that a gap may not cross: shapes of the net that run along the plate for longer than a strap is wide,
    # and vias that land on the plate outside any other shape of the net
    forbidden = []
    for other, box in shapes:
        if other == plate or not overlaps(other, plate):
            continue
        low, high = along_range(other)
        if min(high, along_high) - max(low, along_low) > limit:
            forbidden.append(across_range(other))
    for via in vias:
        via_rect = box_rect(via)
        if not overlaps(via_rect, plate):
            continue
        covered = [via_rect]
        for other, box in shapes:
            if other != plate:
                covered = subtract(covered, other)
        if covered:
            low, high = across_range(via_rect)
            forbidden.append((low - clearance, high + clearance))

    def free(start):
        return all(start + gap <= low or start >= high for low, high in forbidden)

    def reach(low, high):
        """Extent across of a strap from low to high with the long shapes inside it."""
        for other_low, other_high in forbidden:
            if other_low < high and other_high > low:
                low, high = min(low, other_low), max(high, other_high)
        return low, high

    landed = sum(1 for via in vias if overlaps(box_rect(via), plate))
    details = "%d vias land on it, %d places barred to a gap" % (landed, len(forbidden))
    width = across_high - across_low
    count = math.ceil((width + gap) / (limit + gap))
    straps = []
    position = across_low
    for index in range(count - 1):
        target = position + (across_high - position - (count - 1 - index) * gap) // (count - index)
        candidates = {target, position + limit}
        for low, high in forbidden:
            candidates.update((low - gap, high))
        best = None
        for start in sorted(candidates):
            start = (start // grid) * grid
            if start - position < minimum or across_high - (start + gap) < minimum or not free(start):
                continue
            low, high = reach(position, start)
            if high - low > limit:
                continue
            if best is None or abs(start - target) < abs(best - target):
                best = start
        if best is None:
            return None, details
        straps.append((position, best))
        position = best + gap
    straps.append((position, across_high))
    for low, high in straps:
        reach_low, reach_high = reach(low, high)
        if reach_high - reach_low > limit:
            return None, details
    if vertical:
        return [(low, along_low, high, along_high) for low, high in straps], details
    return [(along_low, low, along_high, high) for low, high in straps], details


def split_plates(design, options, report):
    check = design.to_dbu(SLIT_FREE_WIDTH)
    changed = 0
    for net in design.supply_nets():
        shapes, vias = design.metal1_shapes(net)
        for plate, box in list(shapes):
            if box is None or min(plate[2] - plate[0], plate[3] - plate[1]) <= check:
                continue
            straps, details = plate_splits(design, net, plate, shapes, vias, options, report)
            size = "%.2f x %.2f um at (%.2f, %.2f)" % (design.um(plate[2] - plate[0]), design.um(plate[3] - plate[1]),
                                                       design.um(plate[0]), design.um(plate[1]))
            if straps is None:
                report.fail("TopMetal1 %s shape %s: no split into straps of %.2f um misses its vias (%s)" %
                            (net.getName(), size, STRAP_WIDTH, details))
                continue
            swire = box.getSWire()
            shape_type = box.getWireShapeType()
            odb.dbSBox_destroy(box)
            for strap in straps:
                odb.dbSBox_create(swire, design.top_metal1, *strap, shape_type)
            widths = ", ".join("%.2f" % design.um(min(s[2] - s[0], s[3] - s[1])) for s in straps)
            report.say("TopMetal1 %s shape %s split into %d straps %s um wide, gaps of %.2f um (%s)" %
                       (net.getName(), size, len(straps), widths, STRAP_GAP, details))
            changed += 1
    report.say("TopMetal1: %d supply shapes wider than %.2f um split" % (changed, SLIT_FREE_WIDTH))
    return changed


def check_plates(design, options, report):
    """Squares of the check width that a supply net's TopMetal1 covers, on a raster."""
    die = box_rect(design.block.getDieArea())
    pixel = design.to_dbu(RASTER)
    columns = (die[2] - die[0]) // pixel + 1
    rows = (die[3] - die[1]) // pixel + 1
    window = int(math.ceil(SLIT_FREE_WIDTH / RASTER))
    found = 0
    for net in design.supply_nets():
        shapes, vias = design.metal1_shapes(net)
        if not shapes:
            continue
        covered = numpy.zeros((rows, columns), dtype=numpy.uint8)
        for rect, box in shapes:
            x1 = max(0, (rect[0] - die[0]) // pixel)
            y1 = max(0, (rect[1] - die[1]) // pixel)
            x2 = min(columns, -((die[0] - rect[2]) // pixel))
            y2 = min(rows, -((die[1] - rect[3]) // pixel))
            covered[y1:y2, x1:x2] = 1
        table = numpy.zeros((rows + 1, columns + 1), dtype=numpy.int32)
        table[1:, 1:] = covered.cumsum(axis=0, dtype=numpy.int32).cumsum(axis=1, dtype=numpy.int32)
        sums = (table[window:, window:] - table[:-window, window:] - table[window:, :-window] + table[:-window, :-window])
        full = numpy.argwhere(sums == window * window)
        if len(full):
            # One line for each group of windows, by the rows and columns they touch
            marks = numpy.zeros((rows, columns), dtype=numpy.uint8)
            for y, x in full:
                marks[y:y + window, x:x + window] = 1
            groups = plate_groups(marks)
            for y1, x1, y2, x2 in groups:
                report.fail("TopMetal1 %s covers a %.2f um square in (%.2f, %.2f) to (%.2f, %.2f) um" %
                            (net.getName(), SLIT_FREE_WIDTH, design.um(die[0] + x1 * pixel),
                             design.um(die[1] + y1 * pixel), design.um(die[0] + x2 * pixel),
                             design.um(die[1] + y2 * pixel)))
            found += len(groups)
        # Landings: each via on TopMetal1 covered by its net's shapes there
        rects = [rect for rect, box in shapes]
        open_vias = 0
        for via in vias:
            left = [box_rect(via)]
            for rect in rects:
                left = subtract(left, rect)
                if not left:
                    break
            if left:
                open_vias += 1
                if open_vias <= 10:
                    via_rect = box_rect(via)
                    report.fail("%s via at (%.2f, %.2f) um lacks TopMetal1 over part of it" %
                                (net.getName(), design.um(via_rect[0]), design.um(via_rect[1])))
        report.say("TopMetal1 %s: %d shapes, %d vias on the layer, %d without full landing" %
                   (net.getName(), len(shapes), len(vias), open_vias))
        if open_vias:
            report.fail("TopMetal1 %s: %d vias without their full landing" % (net.getName(), open_vias))
    report.say("TopMetal1 check: %d regions hold a %.2f um square of supply metal (raster %.2f um, touched pixels "
               "counted)" % (found, SLIT_FREE_WIDTH, RASTER))
    return found


def plate_groups(marks):
    """Bounding boxes of the connected groups of marked pixels, as (row1, col1, row2, col2)."""
    groups = []
    rows_marked = numpy.flatnonzero(marks.any(axis=1))
    seen = numpy.zeros_like(marks)
    for row in rows_marked:
        for column in numpy.flatnonzero(marks[row] & (seen[row] == 0)):
            if seen[row, column]:
                continue
            stack = [(row, column)]
            seen[row, column] = 1
            low_row, low_column, high_row, high_column = row, column, row, column
            while stack:
                y, x = stack.pop()
                low_row, high_row = min(low_row, y), max(high_row, y)
                low_column, high_column = min(low_column, x), max(high_column, x)
                for ny, nx in ((y - 1, x), (y + 1, x), (y, x - 1), (y, x + 1)):
                    if 0 <= ny < marks.shape[0] and 0 <= nx < marks.shape[1] and marks[ny, nx] and not seen[ny, nx]:
                        seen[ny, nx] = 1
                        stack.append((ny, nx))
            groups.append((low_row, low_column, high_row + 1, high_column + 1))
    return groups


# TopMetal2 fill

# TM2Fil.b: fill to fill space; TM2Fil.a: fill width
FILL_SPACE = 3.0
FILL_WIDTH = 5.0

def partition_fills(design, path, report):
    """The partitions' TopMetal2 fill at each instance, in the top's coordinates, as rectangles."""
    part_db = odb.dbDatabase.create()
    odb.read_db(part_db, path)
    part_block = part_db.getChip().getBlock()
    part_layer = part_db.getTech().findLayer("TopMetal2")
    part_die = box_rect(part_block.getDieArea())
    local = []
    for fill in part_block.getFills():
        if fill.getTechLayer() == part_layer:
            local.append(fill_rect(fill))
    rects = []
    instances = 0
    for inst in design.block.getInsts():
        master = inst.getMaster()
        if master.getName() != part_block.getName():
            continue
        if inst.getOrient() != "R0":
            report.fail("%s stands %s; the partition's fill is read for R0 only" % (inst.getName(), inst.getOrient()))
            continue
        instances += 1
        box = inst.getBBox()
        dx, dy = box.xMin() - part_die[0], box.yMin() - part_die[1]
        rects.extend((x1 + dx, y1 + dy, x2 + dx, y2 + dy) for x1, y1, x2, y2 in local)
    report.say("TopMetal2: %d fill shapes in the partition's database, read at %d instances" % (len(local), instances))
    if not local or not instances:
        report.fail("TopMetal2: no partition fill read from %s" % path)
    return rects


def distance(a, b):
    dx = max(0, b[0] - a[2], a[0] - b[2])
    dy = max(0, b[1] - a[3], a[1] - b[3])
    return dx, dy


class Bins:
    def __init__(self, size):
        self.size = size
        self.bins = {}

    def keys(self, rect, reach):
        for i in range((rect[0] - reach) // self.size, (rect[2] + reach) // self.size + 1):
            for j in range((rect[1] - reach) // self.size, (rect[3] + reach) // self.size + 1):
                yield i, j

    def add(self, rect, item):
        for key in self.keys(rect, 0):
            self.bins.setdefault(key, []).append(item)

    def near(self, rect, reach):
        found = set()
        for key in self.keys(rect, reach):
            found.update(self.bins.get(key, ()))
        return found


def fill_conflicts(design, top, others, options):
    """Pairs closer than the fill space: (top index, other kind, other index, dx, dy)."""
    space = design.to_dbu(FILL_SPACE)
    bins = Bins(design.to_dbu(20.0))
    for index, rect in enumerate(top):
        if rect is not None:
            bins.add(rect, ("top", index))
    for index, rect in enumerate(others):
        bins.add(rect, ("part", index))
    pairs = []
    for index, rect in enumerate(top):
        if rect is None:
            continue
        for kind, other in sorted(bins.near(rect, space)):
            if kind == "top" and other <= index:
                continue
            other_rect = top[other] if kind == "top" else others[other]
            if other_rect is None:
                continue
            dx, dy = distance(rect, other_rect)
            if math.hypot(dx, dy) < space:
                pairs.append((index, kind, other, dx, dy))
    return pairs


def trimmed(design, rect, other, options):
    """The rectangle trimmed on its side facing the other one, to the fill space, or None if too narrow."""
    space = design.to_dbu(FILL_SPACE)
    grid = design.to_dbu(GRID)
    dx, dy = distance(rect, other)

    def up(value):
        return -((-value) // grid) * grid

    # Room needed along one axis for the Euclidean space, given the distance along the other
    def need(other_distance):
        if other_distance >= space:
            return 0
        return up(int(math.ceil(math.sqrt(space * space - other_distance * other_distance))))

    x1, y1, x2, y2 = rect
    options_list = []
    if other[2] <= x1:
        options_list.append((other[2] + need(dy), y1, x2, y2))
    elif other[0] >= x2:
        options_list.append((x1, y1, other[0] - need(dy), y2))
    if other[3] <= y1:
        options_list.append((x1, other[3] + need(dx), x2, y2))
    elif other[1] >= y2:
        options_list.append((x1, y1, x2, other[1] - need(dx)))
    options_list = [((x2 - x1) * (y2 - y1) - (new[2] - new[0]) * (new[3] - new[1]), new) for new in options_list]
    minimum = design.to_dbu(FILL_WIDTH)
    legal = [(cost, new) for cost, new in options_list
             if new[2] - new[0] >= minimum and new[3] - new[1] >= minimum and not overlaps(new, other)]
    if not legal:
        return None
    return min(legal)[1]


def fix_fills(design, others, options, report):
    fills = design.metal2_fills()
    top = [fill_rect(fill) for fill in fills]
    area_before = sum((r[2] - r[0]) * (r[3] - r[1]) for r in top)
    pairs = fill_conflicts(design, top, others, options)
    closest = min((math.hypot(dx, dy) for *_, dx, dy in pairs), default=None)
    report.say("TopMetal2: %d top fill shapes, %d pairs closer than %.2f um%s" %
               (len(top), len(pairs), FILL_SPACE,
                "" if closest is None else ", the closest %.3f um apart" % design.um(closest)))
    trims, removals = 0, 0
    for round_index in range(5):
        pairs = fill_conflicts(design, top, others, options)
        if not pairs:
            break
        for index, kind, other, dx, dy in pairs:
            if top[index] is None or (kind == "top" and top[other] is None):
                continue
            if kind == "top":
                # Trim the shape further east, or north where they stand in one column
                a, b = top[index], top[other]
                target = other if (b[0], b[1]) > (a[0], a[1]) else index
                facing = top[index] if target == other else top[other]
            else:
                target, facing = index, others[other]
            rect = top[target]
            if math.hypot(*distance(rect, facing)) >= design.to_dbu(FILL_SPACE):
                continue
            new = trimmed(design, rect, facing, options)
            top[target] = new
            if new is None:
                removals += 1
            else:
                trims += 1
    left = fill_conflicts(design, top, others, options)
    # Apply: each changed shape is destroyed and, if kept, drawn again trimmed
    changed = 0
    for fill, old, new in zip(fills, [fill_rect(f) for f in fills], top):
        if new == old:
            continue
        changed += 1
        needs_opc, mask = fill.needsOPC(), fill.maskNumber()
        odb.dbFill_destroy(fill)
        if new is not None:
            odb.dbFill_create(design.block, needs_opc, mask, design.top_metal2, *new)
    area_after = sum((r[2] - r[0]) * (r[3] - r[1]) for r in top if r is not None)
    report.say("TopMetal2: %d shapes trimmed and %d removed (%d changed), fill area %.1f to %.1f um2 (%.3f%% less)" %
               (trims, removals, changed, area_before / design.dbu ** 2, area_after / design.dbu ** 2,
                100.0 * (area_before - area_after) / area_before if area_before else 0.0))
    if left:
        report.fail("TopMetal2: %d pairs still closer than %.2f um" % (len(left), FILL_SPACE))
    return changed


def check_fills(design, others, options, report):
    top = [fill_rect(fill) for fill in design.metal2_fills()]
    pairs = fill_conflicts(design, top, others, options)
    minimum = design.to_dbu(FILL_WIDTH)
    narrow = [r for r in top if r[2] - r[0] < minimum or r[3] - r[1] < minimum]
    for index, kind, other, dx, dy in pairs[:10]:
        rect = top[index]
        report.fail("TopMetal2 fill at (%.2f, %.2f) um is %.3f um from %s fill" %
                    (design.um(rect[0]), design.um(rect[1]), design.um(math.hypot(dx, dy)),
                     "the top's" if kind == "top" else "a partition's"))
    if pairs:
        report.fail("TopMetal2: %d fill pairs closer than %.2f um (%d against partitions' fill)" %
                    (len(pairs), FILL_SPACE, sum(1 for p in pairs if p[1] == "part")))
    if narrow:
        report.fail("TopMetal2: %d fill shapes narrower than %.2f um" % (len(narrow), FILL_WIDTH))
    report.say("TopMetal2 check: %d top fill shapes, %d pairs closer than %.2f um, %d narrower than %.2f um" %
               (len(top), len(pairs), FILL_SPACE, len(narrow), FILL_WIDTH))
    return len(pairs) + len(narrow)


def via_census(design):
    """Vias of each supply net, by via name, with their places, to show that the ECO keeps every one."""
    census = {}
    for net in design.supply_nets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    census.setdefault(net.getName(), []).append((via.getName(),) + box_rect(box))
    return {name: sorted(vias) for name, vias in census.items()}


def main():
    options = parse()
    report = Report(options.report)
    design = Design(options.odb)
    report.say("read %s: %d instances, %d supply nets" %
               (options.odb, len(design.block.getInsts()), len(design.supply_nets())))
    for net in design.supply_nets():
        if net.getWire() is not None:
            report.fail("%s has signal-style wiring, which this ECO does not read" % net.getName())
    others = partition_fills(design, options.partition_odb, report)
    if not options.check_only:
        before = via_census(design)
        split_plates(design, options, report)
        fix_fills(design, others, options, report)
        after = via_census(design)
        for name in sorted(before):
            if before[name] != after.get(name):
                report.fail("%s: %d vias before the ECO and %d after, not the same" %
                            (name, len(before[name]), len(after.get(name, []))))
            else:
                report.say("%s: the same %d vias before and after the ECO" % (name, len(before[name])))
    plates = check_plates(design, options, report)
    fills = check_fills(design, others, options, report)
    if options.check_only:
        report.say("checked only, nothing written")
    elif report.failures:
        report.say("not written: %d failures" % report.failures)
    else:
        odb.write_db(design.db, options.out)
        report.say("wrote %s" % options.out)
    report.say("%s: %d failures" % ("PASS" if not report.failures else "FAIL", report.failures))
    report.write()
    sys.exit(1 if report.failures else 0)


main()
