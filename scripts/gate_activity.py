#!/usr/bin/env python3
# Clock gates and their flops

import argparse
import os
import re
import sys
from collections import Counter, defaultdict, deque

GATE_CELLS = ("sg13g2_slgcp_1", "sg13g2_lgcp_1")
FLOP_PATTERN = re.compile(r"sg13g2_(s?dfr\w*|dfrbp\w*|dllr\w*|dlh\w*|sdfb\w*|edfr\w*)$")
MEMORY_PATTERN = re.compile(r"RM_IHPSG13_")
PASS_PATTERN = re.compile(r"sg13g2_(buf|inv|dlygate\w*|clkbuf|clkinv)(_\d+)?$")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "A_DOUT"}
CLOCK_PINS = {"CLK", "A_CLK"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.pins = {}
        self.sinks = defaultdict(list)
        self.driver = {}
        self.top = None
        self.read(path)

    def read(self, path):
        try:
            text = open(path).read()
        except OSError as error:
            sys.exit(f"gate_activity: cannot read {path}: {error}")
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        modules = re.findall(r"^module\s+(\S+)", text, re.M)
        if len(modules) != 1:
            sys.exit(f"gate_activity: {path} holds {len(modules)} modules, a flat netlist holds one")
        self.top = modules[0]
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or statement.split(None, 1)[0] in ("input", "output", "inout", "wire", "reg", "assign"):
                continue
            match = INSTANCE.match(statement)
            if not match:
                sys.exit(f"gate_activity: {path}: unparsed statement: {statement[:120]}")
            cell, name, ports = match.groups()
            name = name.strip().lstrip("\\")
            pins = {}
            for pin, net in CONNECTION.findall(ports):
                net = net.strip().lstrip("\\")
                if net:
                    pins[pin] = net
            self.cells[name] = cell
            self.pins[name] = pins
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.sinks[net].append((name, pin))
        if not self.cells:
            sys.exit(f"gate_activity: {path} holds no instances")

    def is_flop(self, name):
        return bool(FLOP_PATTERN.match(self.cells[name]))

    def is_memory(self, name):
        return bool(MEMORY_PATTERN.match(self.cells[name]))

    def clock_sinks(self, net):
        # Follow a clock net through buffers, inverters and delay cells
        found, others, seen = [], [], set()
        queue = deque([net])
        while queue:
            current = queue.popleft()
            if current in seen:
                continue
            seen.add(current)
            for name, pin in self.sinks.get(current, []):
                cell = self.cells[name]
                if PASS_PATTERN.match(cell):
                    for out in ("X", "Y"):
                        if out in self.pins[name]:
                            queue.append(self.pins[name][out])
                elif pin in CLOCK_PINS and (self.is_flop(name) or self.is_memory(name)):
                    found.append(name)
                else:
                    others.append(f"{name}.{pin}")
        return found, others


def unit_of(name):
    head = re.split(r"[.]", name, 1)[0]
    if head.startswith("u_lane[") or head.startswith("u_lane_sum"):
        return head
    if head.startswith("u_"):
        return head
    if head.startswith("spare_"):
        return "spare"
    return "ports"


def group_of(name):
    stem = re.sub(r"\$.*$", "", name)
    stem = re.sub(r"\[\d+\]$", "", stem)
    return stem


def describe_groups(names):
    groups = Counter(group_of(name) for name in names)
    return ", ".join(f"{group} {count}" for group, count in sorted(groups.items()))


def synth_enables(path, gates):
    # Take the enable net names from the synthesized netlist, where they still carry RTL names
    synth = Netlist(path)
    enables, flops = {}, {}
    for gate in gates:
        if gate not in synth.cells:
            sys.exit(f"gate_activity: gate {gate} is missing from {path}")
        enables[gate] = synth.pins[gate].get("GATE", "")
        found, _ = synth.clock_sinks(synth.pins[gate]["GCLK"])
        flops[gate] = set(found)
    return enables, flops


def read_activity(paths):
    # Sum the monitor's lines over partitions: kind, name, open, cycles, open while stepping, stepping cycles
    activity = {}
    first_keys = None
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            sys.exit(f"gate_activity: cannot read {path}: {error}")
        if not lines or lines[0].split()[:1] != ["cycles"] or len(lines[0].split()) != 3:
            sys.exit(f"gate_activity: {path} does not begin with its cycles line")
        keys = set()
        for number, line in enumerate(lines[1:], 2):
            fields = line.split()
            if len(fields) != 6 or fields[0] not in ("gate", "group") or not all(f.isdigit() for f in fields[2:]):
                sys.exit(f"gate_activity: {path}:{number}: unparsed line: {line}")
            key = (fields[0], fields[1])
            keys.add(key)
            old = activity.get(key, (0, 0, 0, 0))
            activity[key] = tuple(a + int(b) for a, b in zip(old, fields[2:]))

        # A file cut at a line end still parses, so every file must count the same gates and groups
        if first_keys is None:
            first_keys = keys
        elif keys != first_keys:
            sys.exit(f"gate_activity: {path} counts {len(keys)} gates and groups, {paths[0]} counts {len(first_keys)}")
    return activity


def fraction(counts):
    whole = f"{counts[0] / counts[1]:.4f}" if counts[1] else "n/a"
    stepping = f"{counts[2] / counts[3]:.4f}" if counts[3] else "n/a"
    return whole, stepping


def main():
    parser = argparse.ArgumentParser(description="Clock gates, their enables and flops in a flat netlist")
    parser.add_argument("netlist")
    parser.add_argument("--synth", help="synthesized netlist, for the enables' RTL names")
    parser.add_argument("--activity", nargs="+", help="counts files of the workload run's monitor, one a partition")
    parser.add_argument("--header", default="", help="first line of the output")
    parser.add_argument("--out")
    arguments = parser.parse_args()

    print(f"gate_activity: reading {arguments.netlist}", file=sys.stderr)
    netlist = Netlist(arguments.netlist)
    gates = sorted(name for name, cell in netlist.cells.items() if cell in GATE_CELLS)
    flops = sorted(name for name in netlist.cells if netlist.is_flop(name))
    memories = sorted(name for name in netlist.cells if netlist.is_memory(name))
    print(f"gate_activity: {len(netlist.cells)} instances, {len(gates)} clock gates, "
          f"{len(flops)} flops, {len(memories)} memories", file=sys.stderr)
    if not flops:
        sys.exit("gate_activity: no flops found")

    # Trace each gate's clock
    behind = {}
    problems = []
    notes = []
    for gate in gates:
        found, others = netlist.clock_sinks(netlist.pins[gate]["GCLK"])
        behind[gate] = found
        problems += [f"{gate}: gated clock reaches {other}" for other in others]
    gated = {name for found in behind.values() for name in found}

    enables, synth_flops = {}, {}
    if arguments.synth:
        print(f"gate_activity: reading {arguments.synth}", file=sys.stderr)
        enables, synth_flops = synth_enables(arguments.synth, gates)
        for gate in gates:
            removed = sorted(name for name in synth_flops[gate] - set(behind[gate]) if name not in netlist.cells)
            if removed:
                notes.append(f"{gate}: {len(removed)} flops behind it in synthesis are gone from the final netlist: "
                             f"{' '.join(removed)}")
            moved = (synth_flops[gate] - set(behind[gate]) - set(removed)) | (set(behind[gate]) - synth_flops[gate])
            if moved:
                problems.append(f"{gate}: {len(moved)} sinks differ from the synthesized netlist")
    activity = read_activity(arguments.activity) if arguments.activity else {}

    # Check the ungated flops reach the clock port
    clock_ports = [net for net in netlist.sinks if net.endswith("core_clk") and net not in netlist.driver]
    from_port = set()
    for port in clock_ports:
        found, _ = netlist.clock_sinks(port)
        from_port.update(found)
    ungated = [name for name in flops if name not in gated]
    spares = [name for name in flops if unit_of(name) == "spare"]
    unreached = [name for name in ungated if name not in from_port and name not in spares]
    problems += [f"{name}: clock comes from neither a gate nor core_clk" for name in unreached]
    tied = [name for name in spares if name not in from_port and name not in gated]
    if tied:
        notes.append(f"{len(tied)} spare flops have their clock tied off, counted under unit spare")
    if len(gated & set(spares)):
        problems.append("a spare flop sits behind a clock gate")

    lines = []
    if arguments.header:
        lines.append(arguments.header)
    lines.append(f"Netlist {os.path.realpath(arguments.netlist)}: {len(gates)} clock gates "
                 f"({', '.join(sorted(set(netlist.cells[g] for g in gates)))}), {len(flops)} flops, "
                 f"{len(gated)} gated, {len(ungated)} ungated, {len(memories)} memories")
    lines.append("")

    # Gates table
    lines.append("Clock gates")
    header = f"{'gate':<10} {'enable (final)':<16} {'enable (synthesis)':<32} {'flops':>5} {'open':>7} {'stepping':>8}  unit  registers"
    lines.append(header)
    for gate in sorted(gates, key=lambda g: (unit_of(sorted(behind[g])[0]) if behind[g] else "", group_of(sorted(behind[g])[0]) if behind[g] else "")):
        found = behind[gate]
        flop_list = [name for name in found if netlist.is_flop(name)]
        memory_list = [name for name in found if netlist.is_memory(name)]
        units = sorted(set(unit_of(name) for name in found)) or ["none"]
        opened, stepping = "", ""
        if activity:
            if ("gate", gate) not in activity:
                problems.append(f"{gate}: no count in the activity files")
            else:
                opened, stepping = fraction(activity[("gate", gate)])
        targets = describe_groups(flop_list)
        if memory_list:
            targets += ", memories " + " ".join(memory_list)
        lines.append(f"{gate:<10} {netlist.pins[gate].get('GATE', ''):<16} {enables.get(gate, ''):<32} "
                     f"{len(flop_list):>5} {opened:>7} {stepping:>8}  {'+'.join(units)}  {targets}")
    lines.append("")

    # Gated and ungated flops by unit
    lines.append("Flops by unit")
    lines.append(f"{'unit':<12} {'flops':>6} {'gated':>6} {'ungated':>8} {'gates':>6}")
    units = sorted(set(unit_of(name) for name in flops))
    for unit in units:
        members = [name for name in flops if unit_of(name) == unit]
        count_gated = sum(1 for name in members if name in gated)
        unit_gates = sum(1 for gate in gates if any(unit_of(name) == unit for name in behind[gate]))
        lines.append(f"{unit:<12} {len(members):>6} {count_gated:>6} {len(members) - count_gated:>8} {unit_gates:>6}")
    lines.append(f"{'total':<12} {len(flops):>6} {len(gated & set(flops)):>6} {len(ungated):>8} {len(gates):>6}")
    lines.append("")

    lines.append("Ungated registers")
    lines.append(f"{'unit':<12} {'flops':>6} {'loads':>7} {'stepping':>8}  register")
    ungated_groups = Counter((unit_of(name), "spare_*_dfrbp_1 (clock tied)" if unit_of(name) == "spare" else group_of(name))
                             for name in ungated)
    for (unit, group), count in sorted(ungated_groups.items()):
        loads, stepping = "", ""
        if activity and unit != "spare":
            if ("group", group) not in activity:
                problems.append(f"{group}: no load count in the activity files")
            else:
                loads, stepping = fraction(activity[("group", group)])
        lines.append(f"{unit:<12} {count:>6} {loads:>7} {stepping:>8}  {group}")
    lines.append("")

    # Loads of every register group
    if activity:
        lines.append("Register loads (cycles on which a register group takes a new value, over all cycles)")
        lines.append(f"{'unit':<12} {'flops':>6} {'gated':>6} {'loads':>7} {'stepping':>8}  register")
        all_groups = Counter(group_of(name) for name in flops if unit_of(name) != "spare")
        for group, count in sorted(all_groups.items()):
            if ("group", group) not in activity:
                problems.append(f"{group}: no load count in the activity files")
                continue
            loads, stepping = fraction(activity[("group", group)])
            count_gated = sum(1 for name in flops if group_of(name) == group and name in gated)
            lines.append(f"{unit_of(group):<12} {count:>6} {count_gated:>6} {loads:>7} {stepping:>8}  {group}")
        lines.append("")

    lines.append("Memory clocks")
    for memory in memories:
        source = "gate" if memory in gated else ("core_clk" if memory in from_port else "unknown")
        lines.append(f"{memory}  {source}")
    lines.append("")

    if notes:
        lines.append("Notes")
        lines += notes
        lines.append("")

    if problems:
        for problem in problems:
            print(f"gate_activity: {problem}", file=sys.stderr)
        sys.exit(f"gate_activity: {len(problems)} problems, no table written")

    text = "\n".join(lines) + "\n"
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(text)
        print(f"gate_activity: wrote {arguments.out}", file=sys.stderr)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
