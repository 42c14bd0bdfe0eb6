#!/usr/bin/env python3
"""Peak memory of each tool process of a build, for the run records.

Every INTERVAL seconds reads /proc/PID/status (VmHWM, the process's peak resident memory so far) and the command
line of each running process whose program is one of the flow's and sign-off's tools, and rewrites OUTPUT with one
line per process: first and last time seen (UTC), peak resident memory in GB and the command line, shortened.
A process that lives less than INTERVAL seconds may be missed; its peak is the last one read before it ended.
"""
import argparse
import datetime
import os
import pathlib
import time

TOOLS = {"openroad", "sta", "yosys", "klayout", "magic", "netgen", "iverilog", "vvp", "verilator", "python3",
         "python", "sby", "eqy", "ngspice"}


def processes():
    for entry in pathlib.Path("/proc").iterdir():
        if not entry.name.isdigit():
            continue
        try:
            args = (entry / "cmdline").read_bytes().split(b"\0")
            status = (entry / "status").read_text()
        except OSError:
            continue
        if not args or not args[0]:
            continue
        program = os.path.basename(args[0].decode(errors="replace")).removesuffix(".bin")
        if program not in TOOLS and not program.startswith("python"):
            continue
        peak = 0
        for line in status.splitlines():
            if line.startswith("VmHWM:"):
                peak = int(line.split()[1])
        yield int(entry.name), " ".join(arg.decode(errors="replace") for arg in args if arg), peak


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--interval", type=float, default=5.0)
    args = parser.parse_args()
    seen = {}
    me = os.getpid()
    while True:
        now = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M:%S")
        for pid, command, peak in processes():
            if pid == me:
                continue
            key = (pid, command)
            first, _, old = seen.get(key, (now, now, 0))
            seen[key] = (first, now, max(old, peak))
        lines = [f"{first} {last} {peak / 1048576:7.2f} GB {command[:400]}"
                 for (pid, command), (first, last, peak) in sorted(seen.items(), key=lambda item: item[1][0])]
        temporary = args.output.with_suffix(".new")
        temporary.write_text("first seen          last seen           peak        command\n" + "\n".join(lines) + "\n")
        temporary.replace(args.output)
        time.sleep(args.interval)


if __name__ == "__main__":
    main()
