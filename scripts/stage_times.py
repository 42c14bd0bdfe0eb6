#!/usr/bin/env python3
"""Time and peak memory of each flow step of a build, for the run records.

Reads the 'Elapsed time: ... Peak memory: NKB' lines that the flow writes at the end of every tool run into
BUILD/BLOCK/logs/*.log, and lists each log's summed time, its largest peak memory and its end (the log's
modification time, UTC). A log without such a line (a step stopped or still running) is listed as unfinished.
"""
import argparse
import datetime
import pathlib
import re
import sys

ELAPSED = re.compile(r"Elapsed time: (?:(\d+):)?(\d+):(\d+(?:\.\d+)?)\[h:\]min:sec\..*Peak memory: (\d+)KB")


def log_figures(path):
    seconds = 0.0
    peak = 0
    runs = 0
    for line in path.read_text(errors="replace").splitlines():
        match = ELAPSED.search(line)
        if match:
            hours, minutes, secs, memory = match.groups()
            seconds += int(hours or 0) * 3600 + int(minutes) * 60 + float(secs)
            peak = max(peak, int(memory))
            runs += 1
    return runs, seconds, peak


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("build", type=pathlib.Path)
    parser.add_argument("blocks", nargs="+")
    args = parser.parse_args()
    rows = []
    for block in args.blocks:
        logs = args.build / block / "logs"
        if not logs.is_dir():
            print(f"stage_times: no folder {logs}", file=sys.stderr)
            return 1
        for path in logs.glob("*.log"):
            runs, seconds, peak = log_figures(path)
            end = datetime.datetime.fromtimestamp(path.stat().st_mtime, datetime.timezone.utc)
            rows.append((end, block, path.name, runs, seconds, peak))
    if not rows:
        print("stage_times: no logs", file=sys.stderr)
        return 1
    print(f"{'end (UTC)':19} {'block':10} {'log':34} {'time':>9} {'peak GB':>8}")
    for end, block, name, runs, seconds, peak in sorted(rows):
        if runs == 0:
            figures = f"{'unfinished':>9} {'':>8}"
        else:
            figures = f"{seconds / 60:8.1f}m {peak / 1048576:8.2f}"
        print(f"{end:%Y-%m-%d %H:%M:%S} {block:10} {name:34} {figures}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
