"""DRC markers of the merged top by place"""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree


def read_def(path, pattern):
    """Return the placed components whose master matches, the die area and the DEF's units."""
    found = {}
    units = None
    die = None
    with open(path) as source:
        for line in source:
            if units is None:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
            if die is None:
                match = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    die = tuple(int(value) for value in match.groups())
            match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if match and re.fullmatch(pattern, match.group(2)):
                name, master, x, y, orient = match.groups()
                found[name] = (master, int(x), int(y), orient)
    if units is None or die is None:
        sys.exit(f"FAIL drc_macro_markers: no UNITS or DIEAREA line in {path}")
    return found, die, units


def macro_sizes(lef_paths):
    """Return master -> (width, height) in um from LEF files."""
    sizes = {}
    for path in lef_paths:
        name = None
        with open(path) as source:
            for line in source:
                match = re.match(r"\s*MACRO (\S+)", line)
                if match:
                    name = match.group(1)
                match = re.match(r"\s*SIZE ([\d.]+) BY ([\d.]+)", line)
                if match and name:
                    sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes


def read_markers(path):
    """Return (rule, cell, x, y) of every marker of a KLayout report database, x and y of its first point in um.

    A flat run reports every marker in the top cell; a deep run reports each in the cell where it was found, in
    that cell's coordinates.
    """
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        sys.exit(f"FAIL drc_macro_markers: {path} can't be read: {error}")
    items = root.find("items")
    if root.tag != "report-database" or items is None:
        sys.exit(f"FAIL drc_macro_markers: {path} has no report-database items")
    markers = []
    for item in items.findall("item"):
        rule = (item.findtext("category") or "?").strip("'")
        cell = (item.findtext("cell") or "").split(":")[0]
        value = item.findtext("values/value") or ""
        match = re.search(r":\s*\(\s*([-\d.eE+]+)\s*,\s*([-\d.eE+]+)", value)
        if not match or not cell:
            sys.exit(f"FAIL drc_macro_markers: a {rule} marker without a cell or coordinates in {path}")
        markers.append((rule, cell, float(match.group(1)), float(match.group(2))))
    return markers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="KLayout report databases of the merged top")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--part-def", required=True)
    parser.add_argument("--lef", action="append", required=True, help="LEF of a memory, once for each")
    parser.add_argument("--top", default="fdlm", help="the top cell")
    parser.add_argument("--partition", default="fdlm_part")
    parser.add_argument("--memories", default="RM_IHPSG13_.*")
    args = parser.parse_args()

    # Place each memory of the partition at each partition of the top
    parts, _, top_units = read_def(args.top_def, args.partition)
    memories, part_die, part_units = read_def(args.part_def, args.memories)
    sizes = macro_sizes(args.lef)
    if not parts or not memories:
        sys.exit(f"FAIL drc_macro_markers: {len(parts)} partitions and {len(memories)} memories found")
    part_width = (part_die[2] - part_die[0]) / part_units
    part_height = (part_die[3] - part_die[1]) / part_units
    outlines = []
    boxes = []
    local_boxes = []
    for memory, (master, mx, my, morient) in memories.items():
        if master not in sizes:
            sys.exit(f"FAIL drc_macro_markers: no LEF size for {master}")
        width, height = sizes[master]
        if morient in ("E", "W", "FE", "FW"):
            width, height = height, width
        local_boxes.append((memory, mx / part_units, my / part_units, mx / part_units + width, my / part_units + height))
    for part, (_, px, py, porient) in sorted(parts.items()):
        if porient != "N":
            sys.exit(f"FAIL drc_macro_markers: {part} is placed {porient}, only N is handled")
        left = px / top_units
        bottom = py / top_units
        outlines.append((part, left, bottom, left + part_width, bottom + part_height))
        for memory, (master, mx, my, morient) in memories.items():
            if master not in sizes:
                sys.exit(f"FAIL drc_macro_markers: no LEF size for {master}")
            width, height = sizes[master]
            if morient in ("E", "W", "FE", "FW"):
                width, height = height, width
            memory_left = left + mx / part_units
            memory_bottom = bottom + my / part_units
            boxes.append((part, memory, memory_left, memory_bottom, memory_left + width, memory_bottom + height))

    # Sort the markers: in a memory, elsewhere in a partition, or in the top's own area
    total = 0
    in_memory = 0
    outside = []
    for path in args.reports:
        markers = read_markers(path)
        print(f"drc_macro_markers: {path}: {len(markers)} markers")
        total += len(markers)
        for rule, cell, x, y in markers:
            # A marker inside a memory's own cell
            if cell in sizes:
                in_memory += 1
                continue

            # A marker of the partition's cell, in its coordinates, stands for every copy
            if cell == args.partition:
                if any(box[1] <= x <= box[3] and box[2] <= y <= box[4] for box in local_boxes):
                    in_memory += 1
                else:
                    outside.append((rule, x, y, f"the partition's cell at ({x:.3f}, {y:.3f}), in every copy"))
                continue
            if cell != args.top:
                sys.exit(f"FAIL drc_macro_markers: a {rule} marker in cell {cell}, which this check does not place")

            # A marker of the top cell
            if any(box[2] <= x <= box[4] and box[3] <= y <= box[5] for box in boxes):
                in_memory += 1
                continue
            place = "the top"
            for part, left, bottom, right, top in outlines:
                if left <= x <= right and bottom <= y <= top:
                    place = f"{part} at ({x - left:.3f}, {y - bottom:.3f}) in the partition"
            outside.append((rule, x, y, place))

    rules = {}
    for rule, _, _, _ in outside:
        rules[rule] = rules.get(rule, 0) + 1
    print(f"drc_macro_markers: {total} markers in {len(args.reports)} reports, {in_memory} inside the "
          f"{len(boxes)} memory copies ({len(memories)} memories in each of {len(parts)} partitions), "
          f"{len(outside)} outside")
    for rule, count in sorted(rules.items()):
        print(f"drc_macro_markers: rule {rule}: {count} outside the memories")
    for rule, x, y, place in outside[:20]:
        print(f"drc_macro_markers: outside: {rule} at ({x:.3f}, {y:.3f}), {place}")
    if total == 0:
        print("PASS drc_macro_markers: no marker")
    elif outside:
        print(f"FAIL drc_macro_markers: {len(outside)} markers lie outside the memories")
        sys.exit(1)
    else:
        print("PASS drc_macro_markers: every marker lies inside a memory of a partition")


if __name__ == "__main__":
    main()
