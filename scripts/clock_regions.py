"""Spread of register clock arrivals about their mean, by region of the partition floorplan.

Reads files written by scripts/clock_spread.tcl (pin, arrival ns, x um, y um) and prints, for each, the mean, the
spread about it, and each region's count, mean, minimum and maximum offset, and its pins over +0.3 ns. The regions
are those of the partition's memory bands (flow/fdlm_part/macros.tcl): the two channels between the memories of a
band, the rows between the bands, the columns west and east of the bands, and the south. Usage:
    python3 scripts/clock_regions.py LABEL=FILE ...
"""
import statistics
import sys

# Memory band edges in um, run 30's placement (u_state banks and u_seq.u_coef / u_hist.u_hist memories)
LOW_BAND = (167.52, 946.64, 764.0, 1249.56)
LOW_CHANNEL = (1065.42, 1130.78)
HIGH_BAND = (167.52, 1515.26, 952.0, 1799.28)
HIGH_CHANNEL = (1634.04, 1680.5)


def region(x, y):
    if HIGH_CHANNEL[0] <= y <= HIGH_CHANNEL[1] and HIGH_BAND[0] < x < HIGH_BAND[2]:
        return "channel, upper band"
    if LOW_CHANNEL[0] <= y <= LOW_CHANNEL[1] and LOW_BAND[0] < x < LOW_BAND[2]:
        return "channel, lower band"
    if LOW_BAND[3] < y < HIGH_BAND[1]:
        return "between the bands"
    if x < LOW_BAND[0] and y > LOW_BAND[1]:
        return "west of the bands"
    if y > LOW_BAND[1] and x > LOW_BAND[2]:
        return "east of the lower band"
    return "south"


def main(arguments):
    if not arguments:
        sys.exit("usage: clock_regions.py LABEL=FILE ...")
    for argument in arguments:
        label, _, path = argument.partition("=")
        rows = []
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if len(fields) != 4:
                    sys.exit(f"{path}:{number}: unparsed line")
                rows.append((float(fields[1]), float(fields[2]), float(fields[3])))
        if not rows:
            sys.exit(f"{path}: no pins")
        mean = statistics.mean(row[0] for row in rows)
        low = min(row[0] for row in rows) - mean
        high = max(row[0] for row in rows) - mean
        print(f"{label}: {len(rows)} pins, mean {mean:.3f} ns, spread {low:+.3f} / {high:+.3f} ns")
        groups = {}
        for arrival, x, y in rows:
            groups.setdefault(region(x, y), []).append(arrival - mean)
        for name in sorted(groups):
            offsets = groups[name]
            print(f"  {name:24s} {len(offsets):5d} mean {statistics.mean(offsets):+.3f} min {min(offsets):+.3f}"
                  f" max {max(offsets):+.3f} over +0.3 {sum(o > 0.3 for o in offsets):5d}")


if __name__ == "__main__":
    main(sys.argv[1:])
