"""Sort the markers of a KLayout DRC report of the merged top by where they lie: inside a placed copy of a kit
memory in one of the partitions, or elsewhere.

Sign-off's drc of the partition takes the kit's memories as black boxes; in the merged top they lie two levels
down, inside the partitions, and the kit's memory layouts are checked with the rest. This script places every
memory outline of the partition's DEF at each partition of the top's DEF and counts the markers outside all of
them, which must be none. It reads DEF and lyrdb files as text and prints one verdict line.
"""

import argparse
import re
import sys


def components(path, pattern):
    """Return name -> (master, x, y, orient) for the placed components of a DEF whose master matches."""
    found = {}
    units = None
    with open(path) as source:
        for line in source:
            if units is None:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
            match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if match and re.fullmatch(pattern, match.group(2)):
                name, master, x, y, orient = match.groups()
                found[name] = (master, int(x), int(y), orient)
    if units is None:
        sys.exit(f"FAIL drc_macro_markers: no UNITS line in {path}")
    return found, units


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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lyrdb", help="the drc report of the merged top")
    parser.add_argument("top_def")
    parser.add_argument("part_def")
    parser.add_argument("lefs", nargs="+", help="LEF files of the memories")
    parser.add_argument("--partition", default="fdlm_part")
    parser.add_argument("--memories", default="RM_IHPSG13_.*")
    args = parser.parse_args()

    parts, top_units = components(args.top_def, args.partition)
    memories, part_units = components(args.part_def, args.memories)
    sizes = macro_sizes(args.lefs)
    if not parts or not memories:
        sys.exit(f"FAIL drc_macro_markers: {len(parts)} partitions and {len(memories)} memories found")
    boxes = []
    for part, (_, px, py, porient) in parts.items():
        if porient != "N":
            sys.exit(f"FAIL drc_macro_markers: {part} is placed {porient}, only N is handled")
        for memory, (master, mx, my, morient) in memories.items():
            if master not in sizes:
                sys.exit(f"FAIL drc_macro_markers: no LEF size for {master}")
            width, height = sizes[master]
            if morient in ("E", "W", "FE", "FW"):
                width, height = height, width
            left = px / top_units + mx / part_units
            bottom = py / top_units + my / part_units
            boxes.append((part, memory, left, bottom, left + width, bottom + height))

    with open(args.lyrdb) as source:
        text = source.read()
    items = re.findall(r"<item>.*?</item>", text, re.S)
    inside = 0
    outside = []
    for item in items:
        category = re.search(r"<category>([^<]*)</category>", item)
        numbers = re.search(r"<value>[^:]*: \(([-\d.eE+]+),([-\d.eE+]+)", item)
        if not numbers:
            sys.exit(f"FAIL drc_macro_markers: a marker without coordinates in {args.lyrdb}")
        x, y = float(numbers.group(1)), float(numbers.group(2))
        if any(b[2] <= x <= b[4] and b[3] <= y <= b[5] for b in boxes):
            inside += 1
        else:
            outside.append((category.group(1) if category else "?", x, y))
    print(f"drc_macro_markers: {len(items)} markers, {inside} inside the {len(boxes)} memory copies "
          f"({len(memories)} memories in each of {len(parts)} partitions), {len(outside)} outside")
    for category, x, y in outside[:10]:
        print(f"drc_macro_markers: outside: {category} at ({x:.3f}, {y:.3f})")
    if len(items) == 0:
        print("PASS drc_macro_markers: no marker")
    elif outside:
        print(f"FAIL drc_macro_markers: {len(outside)} markers lie outside the memories")
        sys.exit(1)
    else:
        print("PASS drc_macro_markers: every marker lies inside a memory of a partition")


if __name__ == "__main__":
    main()
