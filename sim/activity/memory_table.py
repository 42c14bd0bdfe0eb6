#!/usr/bin/env python3
# Memory accesses per step

import argparse
import os
import re
import sys

COLUMNS = ("step cycles restart needed_entries needed_exponents coef_entry coef_exponent coef_walk "
           "coef_register_read coef_register_write coef_both state_a_read state_a_write state_a_both "
           "state_b_read state_b_write state_b_both hist_read hist_wave_write hist_sweep_write hist_both").split()


def read_steps(path):
    try:
        rows = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"memory_table: cannot read {path}: {error}")
    if not rows or rows[0].split() != COLUMNS:
        sys.exit(f"memory_table: {path}: the first line is not the monitor's column header")
    steps = []
    for number, row in enumerate(rows[1:], 2):
        fields = row.split()
        if len(fields) != len(COLUMNS) or not all(re.fullmatch(r"-?\d+", field) for field in fields):
            sys.exit(f"memory_table: {path}:{number}: unparsed line: {row}")
        steps.append(dict(zip(COLUMNS, map(int, fields))))
    if not steps:
        sys.exit(f"memory_table: no steps in {path}")
    return steps


def main():
    parser = argparse.ArgumentParser(description="Memory accesses per step from the memory monitor's files")
    parser.add_argument("files", nargs="+", help="memory.<partition>.txt files of the workload run")
    parser.add_argument("--header", required=True, help="first line of the table")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    lines = [arguments.header, ""]
    for path in arguments.files:
        part = re.sub(r"^memory\.|\.txt$", "", os.path.basename(path))
        steps = read_steps(path)
        print(f"memory_table: {part}, {len(steps)} steps from {path}")
        for kind, chosen in (("normal", [s for s in steps if not s["restart"]]), ("restart", [s for s in steps if s["restart"]])):
            if not chosen:
                continue

            def average(key):
                return sum(s[key] for s in chosen) / len(chosen)

            def spread(key):
                values = [s[key] for s in chosen]
                return f"{average(key):.1f} ({min(values)}-{max(values)})"

            lines.append(f"{part}, {len(chosen)} {kind} steps, {spread('cycles')} cycles a step")
            lines.append(f"{'memory':<12} {'access':<22} {'per step':>16} {'needed':>10}")
            needed_entries = average("needed_entries")
            needed_exponents = average("needed_exponents")
            table = [
                ("u_coef", "entry reads", spread("coef_entry"), ""),
                ("u_coef", "exponent reads", spread("coef_exponent"), ""),
                ("u_coef", "walk reads", spread("coef_walk"), ""),
                ("u_coef", "all pass reads", f"{average('coef_entry') + average('coef_exponent') + average('coef_walk'):.1f}",
                 f"{needed_entries + needed_exponents:.1f}"),
                ("u_coef", "register reads", spread("coef_register_read"), ""),
                ("u_coef", "register writes", spread("coef_register_write"), ""),
                ("u_coef", "read with write", spread("coef_both"), "0"),
                ("u_state_a", "reads", spread("state_a_read"), ""),
                ("u_state_a", "writes", spread("state_a_write"), ""),
                ("u_state_a", "read with write", spread("state_a_both"), "0"),
                ("u_state_b", "reads", spread("state_b_read"), ""),
                ("u_state_b", "writes", spread("state_b_write"), ""),
                ("u_state_b", "read with write", spread("state_b_both"), "0"),
                ("u_state", "reads, both banks", f"{average('state_a_read') + average('state_b_read'):.1f}",
                 "3 (walk)" if kind == "restart" else f"{needed_entries:.1f}"),
                ("u_state", "writes, both banks", f"{average('state_a_write') + average('state_b_write'):.1f}", f"{needed_entries:.1f}"),
                ("u_hist", "reads", spread("hist_read"), "6" if kind == "restart" else "3"),
                ("u_hist", "wave writes", spread("hist_wave_write"), "3"),
                ("u_hist", "sweep writes", spread("hist_sweep_write"), "255-256" if kind == "restart" else "0"),
                ("u_hist", "read with write", spread("hist_both"), "0"),
            ]
            for memory, access, value, needed in table:
                lines.append(f"{memory:<12} {access:<22} {value:>16} {needed:>10}")
            lines.append("")

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"memory_table: wrote {arguments.out}")


if __name__ == "__main__":
    main()
