#!/usr/bin/env python3
"""Time and peak memory of each flow step of a build, for the run records.

Reads the 'Elapsed time: ... Peak memory: NKB' lines that the flow writes at the end of every tool run into
BUILD/BLOCK/logs/*.log, and lists each log's summed time, its largest peak memory and its end (the log's
modification time, UTC). A step that the project's Makefile runs as a script of its own writes no such line; given the build's make logs
(lines stamped HH:MM:SS by the release script, on the day of --day) and the output of scripts/memory_watch.py, its
time runs from the make line that names its log to the log's end, and its peak memory is the largest of the tool
processes that memory_watch saw running that script within that time. A log with neither is listed as unfinished.
"""
import argparse
import os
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


def make_starts(paths, day):
    """Start time of each script step, by block and log name, from the stamped make logs."""
    starts = {}
    pattern = re.compile(r"^(\d\d:\d\d:\d\d) (?:timeout \S+ \S+ )?make .*WORK_HOME=\S*/(\w+) .*RUN_SCRIPT=(\S+) RUN_LOG_NAME_STEM=(\S+)")
    for path in paths:
        for line in path.read_text(errors="replace").splitlines():
            match = pattern.match(line)
            if match:
                clock, block, script, stem = match.groups()
                start = datetime.datetime.strptime(f"{day} {clock}", "%Y-%m-%d %H:%M:%S").replace(
                    tzinfo=datetime.timezone.utc)
                starts[(block, stem + ".log")] = (start, os.path.basename(script))
    return starts


def watched(path):
    """Processes seen by scripts/memory_watch.py: (first, last, peak GB, command)."""
    rows = []
    if path is None:
        return rows
    for line in path.read_text().splitlines()[1:]:
        parts = line.split(None, 6)
        if len(parts) < 7:
            continue
        first = datetime.datetime.strptime(" ".join(parts[0:2]), "%Y-%m-%d %H:%M:%S").replace(
            tzinfo=datetime.timezone.utc)
        last = datetime.datetime.strptime(" ".join(parts[2:4]), "%Y-%m-%d %H:%M:%S").replace(
            tzinfo=datetime.timezone.utc)
        rows.append((first, last, float(parts[4]), parts[6]))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("build", type=pathlib.Path)
    parser.add_argument("blocks", nargs="+")
    parser.add_argument("--make-log", type=pathlib.Path, action="append", default=[])
    parser.add_argument("--memory", type=pathlib.Path)
    parser.add_argument("--day", default=datetime.date.today().isoformat())
    args = parser.parse_args()
    starts = make_starts(args.make_log, args.day)
    processes = watched(args.memory)
    rows = []
    for block in args.blocks:
        logs = args.build / block / "logs"
        if not logs.is_dir():
            print(f"stage_times: no folder {logs}", file=sys.stderr)
            return 1
        for path in logs.glob("*.log"):
            runs, seconds, peak = log_figures(path)
            end = datetime.datetime.fromtimestamp(path.stat().st_mtime, datetime.timezone.utc)
            if runs == 0 and (block, path.name) in starts:
                start, script = starts[(block, path.name)]
                seconds = (end - start).total_seconds()
                seen = [gb for first, last, gb, command in processes
                        if script in command and "openroad" in command and first <= end and last >= start]
                peak = max(seen, default=0.0) * 1048576
                runs = 1
            rows.append((end, block, path.name, runs, seconds, peak))
    if not rows:
        print("stage_times: no logs", file=sys.stderr)
        return 1
    print(f"{'end (UTC)':19} {'block':10} {'log':34} {'time':>9} {'peak GB':>8}")
    for end, block, name, runs, seconds, peak in sorted(rows):
        if runs == 0:
            figures = f"{'unfinished':>9} {'':>8}"
        else:
            memory = f"{peak / 1048576:8.2f}" if peak else f"{'not seen':>8}"
            figures = f"{seconds / 60:8.1f}m {memory}"
        print(f"{end:%Y-%m-%d %H:%M:%S} {block:10} {name:34} {figures}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
