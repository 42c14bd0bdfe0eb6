#!/usr/bin/env python3
# Power by cell group and by unit

import argparse
import json
import math
import re
import sys
import time
from collections import Counter, defaultdict

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
PHYSICAL_CELL = re.compile(r"sg13g2_(fill|decap|antenna)\w*$")
FILL_CELL = re.compile(r"sg13g2_(fill|decap)_\d+$")
TIE_CELL = re.compile(r"sg13g2_tie(hi|lo)$")
PASS_CELL = re.compile(r"sg13g2_(buf|inv|clkbuf|clkinv|dlygate\w*)_\d+$")
REPAIR_NAME = re.compile(r"^(place|hold|wire|rebuffer|split|max_cap|fanout|load_slew|input|output)\d+$")
GENERATED_NAME = re.compile(r"^_\d+_$")

# Pins left out of the data cone
# Scan and reset pins would tie every unit to the scan chains and the reset tree.
TEST_PIN = re.compile(r"^(SCE|SCD|A_BIST\w*|scan_\w+|test_mode)$")
RESET_PIN = re.compile(r"^(RESET_B|SET_B|\w*rst_n)$")

# Units by instance name, first match wins
# Each rule gives the table row and the unit whose logic votes in the cone search.
PART_RULES = [
    (r"u_seq\.u_coef\.u_sram$", "sequencer coefficient SRAM", "sequencer"),
    (r"u_seq\.", "sequencer", "sequencer"),
    (r"u_lane\[0\]\.", "lane 0", "lane 0"),
    (r"u_lane\[1\]\.", "lane 1", "lane 1"),
    (r"u_lane\[2\]\.", "lane 2", "lane 2"),
    (r"u_lane_sum\.", "lane sum", "lane sum"),
    (r"u_state\.u_state_[ab]\.u_sram$", "filter state SRAMs", "filter state"),
    (r"u_state\.", "filter state", "filter state"),
    (r"u_hist\.u_hist\.u_sram$", "history SRAM", "history"),
    (r"u_hist\.", "history", "history"),
    (r"u_direct\.", "direct unit", "direct unit"),
    (r"u_regs\.", "register block", "register block"),
    (r"(vin|win|cfg|iout|wout)\w*_q(\[\d+\])?\$", "port registers", "port registers"),
]
TOP_RULES = [
    (r"u_ahb\.", "AHB slave", "AHB slave"),
    (r"u_bridge\.", "bridge", "bridge"),
    (r"u_cfg\.", "configuration", "configuration"),
    (r"u_link_rx\.", "link receiver", "link receiver"),
    (r"u_link_tx\.", "link transmitter", "link transmitter"),
    (r"u_xbar\.", "crossbar", "crossbar"),
    (r"u_rst_(sync|dist)_\w+\.", "reset synchronizers", "reset synchronizers"),
    (r"u_part(\d)$", None, None),
]
RULES = {"fdlm_part": PART_RULES, "fdlm": TOP_RULES}

CLOCK_ROW = "clock tree"
OTHER_ROWS = {
    "physical": "other: fill, decap and antenna",
    "tie": "other: tie cells",
    "spare": "other: spare cells",
    "scan": "other: scan and reset distribution",
    "loose": "other: not reached by any cone",
}


def fail(message):
    print(f"power_by_unit: FAIL: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


def progress(message):
    print(f"power_by_unit: {message}", file=sys.stderr, flush=True)


# Liberty reading

LIBERTY_TOKEN = re.compile(r'\\\r?\n|\s+|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[(){};:,]|[^\s(){};:,"]+', re.S)


def liberty_tokens(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read liberty {path}: {error}")
    tokens = []
    for match in LIBERTY_TOKEN.finditer(text):
        token = match.group(0)
        if token[0].isspace() or token.startswith("/*") or token.startswith("\\"):
            continue
        tokens.append(token)
    return tokens


def liberty_parse(path):
    tokens = liberty_tokens(path)
    position = 0

    def group_body():
        nonlocal position
        attributes, groups = {}, []
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            following = tokens[position + 1] if position + 1 < len(tokens) else None
            if following == ":":
                attributes[name] = tokens[position + 2].strip('"')
                position += 3
            elif following == "(":
                position += 2
                arguments = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        arguments.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    inner_attributes, inner_groups = group_body()
                    groups.append({"type": name, "args": arguments, "attributes": inner_attributes,
                                   "groups": inner_groups})
                    position += 1
                else:
                    attributes.setdefault(name, arguments)
            else:
                raise ValueError(f"token {position}: unexpected '{name}' before '{following}'")
            if position < len(tokens) and tokens[position] == ";":
                position += 1
        return attributes, groups

    try:
        _, groups = group_body()
    except (IndexError, ValueError) as error:
        fail(f"cannot parse liberty {path}: {error}")
    libraries = [group for group in groups if group["type"] == "library"]
    if len(libraries) != 1:
        fail(f"liberty {path} holds {len(libraries)} library groups")
    return libraries[0]


def power_table(group):
    values = [float(value) for row in group["attributes"].get("values", []) for value in row.split(",")]
    index = [float(value) for value in group["attributes"].get("index_1", [""])[0].split(",") if value.strip()]
    if not values:
        raise ValueError("power table without values")
    if not index:
        return [(0.0, values[0])]
    if len(values) != len(index):
        raise ValueError(f"power table with {len(index)} slews and {len(values)} values")
    return list(zip(index, values))


def read_cells(path, macro):
    library = liberty_parse(path)
    cells = {}
    for group in library["groups"]:
        if group["type"] != "cell":
            continue
        name = group["args"][0]
        pins, clock_power = {}, []
        members = []
        for inner in group["groups"]:
            if inner["type"] in ("pin", "bus"):
                members.append(inner)
                members += [pin for pin in inner["groups"] if pin["type"] == "pin"]
        for pin in members:
            direction = pin["attributes"].get("direction")
            for pin_name in pin["args"]:
                base = pin_name.split("[")[0]
                if direction:
                    pins[base] = direction
            clock = pin["attributes"].get("clock") == "true"
            if clock:
                for pin_name in pin["args"]:
                    pins["~clock~" + pin_name] = "true"
                for power in pin["groups"]:
                    if power["type"] != "internal_power" or "related_pin" in power["attributes"]:
                        continue
                    tables = {kind: power_table(table) for table in power["groups"]
                              for kind in ("rise_power", "fall_power") if table["type"] == kind}
                    clock_power.append((pin["args"][0], power["attributes"].get("when", ""), tables))
        sequential = any(inner["type"] in ("ff", "latch", "ff_bank", "latch_bank", "statetable")
                         for inner in group["groups"])
        gate = "clock_gating_integrated_cell" in group["attributes"]
        cells[name] = {"pins": {key: value for key, value in pins.items() if not key.startswith("~")},
                       "clocks": {key[7:] for key in pins if key.startswith("~clock~")},
                       "sequential": sequential and not gate, "gate": gate, "macro": macro,
                       "clock_power": clock_power}
    if not cells:
        fail(f"liberty {path} holds no cells")
    return cells


# Netlist reading

VERILOG_TOKEN = re.compile(
    r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|(\[\s*\d+\s*(?::\s*\d+\s*)?\])|([(){},;.=:])|(\S)")
KEYWORDS = {"input", "output", "inout", "wire", "assign", "supply0", "supply1", "tri"}


class Netlist:
    def __init__(self, path, cells):
        self.cells = cells
        self.instances = {}
        self.pins = {}
        self.ports = {}
        self.widths = {}
        self.alias = {}
        self.top = None
        self.read(path)
        self.connect()

    def read(self, path):
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read netlist {path}: {error}")
        text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        modules = re.findall(r"^\s*module\s+(\S+?)\s*\(", text, re.M)
        if len(modules) != 1:
            fail(f"netlist {path} holds {len(modules)} modules, a flat netlist holds one")
        self.top = modules[0]
        start = text.find(";", text.find("module")) + 1
        end = text.rfind("endmodule")
        if start <= 0 or end < start:
            fail(f"netlist {path} has no complete module")
        statement = []
        for match in VERILOG_TOKEN.finditer(text, start, end):
            kind = match.lastindex
            token = (kind, match.group(kind))
            if token == (6, ";"):
                self.statement(statement, path)
                statement = []
            else:
                statement.append(token)
        if statement:
            fail(f"netlist {path} ends inside a statement")
        if not self.instances:
            fail(f"netlist {path} holds no instances")

    def statement(self, tokens, path):
        if not tokens:
            return
        head = tokens[0][1]
        if tokens[0][0] == 2 and head in KEYWORDS:
            if head == "assign":
                equals = [index for index, token in enumerate(tokens) if token == (6, "=")]
                if len(equals) != 1:
                    fail(f"netlist {path}: unparsed assign {' '.join(t[1] for t in tokens)}")
                left = self.expression(tokens[1:equals[0]])
                right = self.expression(tokens[equals[0] + 1:])
                if len(left) != len(right):
                    fail(f"netlist {path}: assign of unequal widths {' '.join(t[1] for t in tokens)}")
                for target, source in zip(left, right):
                    if target and source:
                        self.alias[target] = source
                return
            width = None
            names = []
            for kind, value in tokens[1:]:
                if kind == 5:
                    bounds = [int(number) for number in re.findall(r"\d+", value)]
                    width = bounds if len(bounds) == 2 else None
                elif kind in (1, 2):
                    names.append(value)
            for name in names:
                if width:
                    self.widths[name] = width
                if head in ("input", "output", "inout"):
                    self.ports[name] = head
            return
        if len(tokens) < 4 or tokens[0][0] not in (1, 2) or tokens[1][0] not in (1, 2) or tokens[2] != (6, "("):
            fail(f"netlist {path}: unparsed statement {' '.join(t[1] for t in tokens[:12])}")
        cell, name = tokens[0][1], tokens[1][1]
        if tokens[-1] != (6, ")"):
            fail(f"netlist {path}: instance {name} does not close its pin list")
        if cell not in self.cells:
            fail(f"netlist {path}: instance {name} is a {cell}, which no liberty given holds")
        if name in self.instances:
            fail(f"netlist {path}: instance {name} appears twice")
        self.instances[name] = cell
        connections = {}
        body = tokens[3:-1]
        index = 0
        while index < len(body):
            if body[index] == (6, ","):
                index += 1
                continue
            if body[index] != (6, ".") or index + 2 >= len(body) or body[index + 2] != (6, "("):
                fail(f"netlist {path}: instance {name} has a positional or unparsed connection")
            pin = body[index + 1][1]
            depth, stop = 1, index + 3
            while depth:
                if stop >= len(body):
                    fail(f"netlist {path}: instance {name} pin {pin} does not close")
                depth += {(6, "("): 1, (6, ")"): -1}.get(body[stop], 0)
                stop += 1
            connections[pin] = self.expression(body[index + 3:stop - 1])
            index = stop
        self.pins[name] = connections

    def expression(self, tokens):
        nets = []
        index = 0
        while index < len(tokens):
            kind, value = tokens[index]
            if kind in (1, 2):
                select = tokens[index + 1] if index + 1 < len(tokens) and tokens[index + 1][0] == 5 else None
                if select:
                    bounds = [int(number) for number in re.findall(r"\d+", select[1])]
                    if len(bounds) == 1:
                        nets.append(f"{value}[{bounds[0]}]")
                    else:
                        step = -1 if bounds[0] >= bounds[1] else 1
                        nets += [f"{value}[{bit}]" for bit in range(bounds[0], bounds[1] + step, step)]
                    index += 1
                elif value in self.widths:
                    high, low = self.widths[value]
                    step = -1 if high >= low else 1
                    nets += [f"{value}[{bit}]" for bit in range(high, low + step, step)]
                else:
                    nets.append(value)
            elif kind == 3:
                digits = value.split("'")[0]
                nets += [None] * int(digits)
            elif kind == 4:
                nets.append(None)
            elif (kind, value) in ((6, "{"), (6, "}"), (6, ",")):
                pass
            else:
                text = " ".join(token[1] for token in tokens)
                fail(f"netlist: unparsed connection '{text}'")
            index += 1
        return nets

    def resolve(self, net):
        seen = 0
        while net in self.alias:
            net = self.alias[net]
            seen += 1
            if seen > 100:
                fail(f"netlist: assign loop at {net}")
        return net

    def connect(self):
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        self.inputs = {}
        self.outputs = {}
        for name, connections in self.pins.items():
            library = self.cells[self.instances[name]]
            inputs, outputs = [], []
            for pin, nets in connections.items():
                direction = library["pins"].get(pin)
                if direction is None:
                    fail(f"netlist: instance {name} pin {pin} is not a pin of {self.instances[name]}")
                for net in nets:
                    if net is None:
                        continue
                    net = self.resolve(net)
                    if direction == "output":
                        self.drivers[net].append(name)
                        outputs.append(net)
                    else:
                        self.loads[net].append((name, pin))
                        inputs.append((pin, net))
            self.inputs[name] = inputs
            self.outputs[name] = outputs
        for port, direction in self.ports.items():
            nets = self.expression([(2, port)])
            for net in nets:
                net = self.resolve(net)
                if direction == "input":
                    self.drivers[net].append("<port>")


# Power table reading

def read_power(path):
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read power table {path}: {error}")
    rows = {}
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != HEADER:
            fail(f"{path}: header is {header}, expected {HEADER}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: {len(fields)} fields, expected 6")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: a power value is not a number: {line.strip()}")
            if any(math.isnan(value) or math.isinf(value) for value in values):
                fail(f"{path}:{number}: undefined power: {line.strip()}")
            if abs(sum(values[:3]) - values[3]) > 1e-6 * values[3] + 1e-18:
                fail(f"{path}:{number}: total is not internal plus switching plus leakage")
            if fields[0] in rows:
                fail(f"{path}:{number}: instance {fields[0]} appears twice")
            rows[fields[0]] = (fields[1], values)
    if not rows:
        fail(f"{path}: no instances")
    return rows


# Activity reading

ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read activity {path}: {error}")
    with handle:
        for line in handle:
            match = ACTIVITY_LINE.match(line.strip())
            if match:
                name = re.sub(r"\\(.)", r"\1", match.group(1))
                activity[name] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"{path} sets no activity")
    return activity


def probability(expression, duties, missing):
    tokens = re.findall(r"[A-Za-z_]\w*|[!()*&|+^]", expression)
    position = 0

    def literal():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "!":
            return 1.0 - literal()
        if token == "(":
            value = alternatives()
            position += 1
            return value
        if token not in duties:
            missing.add(token)
            return 0.5
        return duties[token]

    def product():
        nonlocal position
        value = literal()
        while position < len(tokens) and tokens[position] in ("*", "&"):
            position += 1
            value *= literal()
        return value

    def alternatives():
        nonlocal position
        value = product()
        while position < len(tokens) and tokens[position] in ("+", "|"):
            position += 1
            other = product()
            value = value + other - value * other
        return value

    if not tokens:
        return 1.0
    return alternatives()


def interpolate(table, slew):
    if len(table) == 1:
        return table[0][1]
    for (low_slew, low), (high_slew, high) in zip(table, table[1:]):
        if slew <= high_slew or (high_slew, high) == table[-1]:
            return low + (high - low) * (slew - low_slew) / (high_slew - low_slew)
    return table[-1][1]


def clock_pin_power(instance, cell, activity, slew, missing):
    # Energy of each clock edge that leaves the outputs alone, as the timer weighs it
    total = 0.0
    for pin, when, tables in cell["clock_power"]:
        key = f"{instance}.{pin}"
        if key not in activity:
            fail(f"activity file has no entry for {key}")
        density = activity[key][0]
        duties = {}
        for name in set(re.findall(r"[A-Za-z_]\w*", when)):
            entry = activity.get(f"{instance}.{name}")
            if entry is not None:
                duties[name] = entry[1]
        weight = probability(when, duties, missing)
        energies = [interpolate(tables[kind], slew) for kind in ("rise_power", "fall_power") if kind in tables]
        if energies:
            total += weight * sum(energies) / len(energies) * 1e-12 * density
    return total


# Clock network

def clock_network(netlist):
    clock_cells, logic_drivers = set(), Counter()
    pending = []
    for name, inputs in netlist.inputs.items():
        clocks = netlist.cells[netlist.instances[name]]["clocks"]
        pending += [net for pin, net in inputs if pin in clocks]
    seen, tied = set(), set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for driver in netlist.drivers.get(net, []):
            if driver == "<port>" or driver in clock_cells:
                continue
            cell_name = netlist.instances[driver]
            cell = netlist.cells[cell_name]
            if cell["gate"]:
                clock_cells.add(driver)
                pending += [net for pin, net in netlist.inputs[driver] if pin in cell["clocks"]]
            elif PASS_CELL.match(cell_name):
                clock_cells.add(driver)
                pending += [net for pin, net in netlist.inputs[driver]]
            elif TIE_CELL.match(cell_name):
                tied.add(net)
            else:
                logic_drivers[cell_name] += 1

    # Find dummy loads, leaving out spares whose pins are tied
    seen -= tied
    dummies = set()
    for name, inputs in netlist.inputs.items():
        if name in clock_cells or not inputs or netlist.outputs[name]:
            continue
        if all(net in seen for pin, net in inputs):
            dummies.add(name)
    return clock_cells, dummies, seen, logic_drivers, len(tied)


# Attribution

def attribute(netlist, rules, clock_cells, dummies):
    row, vote, method = {}, {}, {}
    compiled = [(re.compile(pattern), name, unit) for pattern, name, unit in rules]
    for name, cell_name in netlist.instances.items():
        cell = netlist.cells[cell_name]
        if PHYSICAL_CELL.match(cell_name):
            row[name], method[name] = OTHER_ROWS["physical"], "name"
        elif TIE_CELL.match(cell_name):
            row[name], method[name] = OTHER_ROWS["tie"], "name"
        elif name.startswith("spare_"):
            row[name], method[name] = OTHER_ROWS["spare"], "name"
        elif name in clock_cells or name in dummies:
            row[name], method[name] = CLOCK_ROW, "clock"
        elif name.startswith("scan_"):
            row[name], method[name] = OTHER_ROWS["scan"], "name"
        else:
            for pattern, unit_row, unit in compiled:
                match = pattern.match(name)
                if match:
                    if unit_row is None:
                        unit_row = f"partition u_part{match.group(1)}"
                    row[name], method[name] = unit_row, "name"
                    if unit is not None:
                        vote[name] = unit
                    break

    # Name each clock gate's unit after its flops
    sinks = clock_sinks(netlist, clock_cells, vote, row)
    for gate in clock_cells:
        if netlist.cells[netlist.instances[gate]]["gate"]:
            counts = sinks[gate]
            if counts:
                vote[gate] = max(sorted(counts), key=lambda unit: counts[unit])

    def functional_inputs(name):
        cell = netlist.cells[netlist.instances[name]]
        for pin, net in netlist.inputs[name]:
            if pin in cell["clocks"] or TEST_PIN.match(pin) or RESET_PIN.match(pin):
                continue
            yield net

    # Walk back from the named cells, one level at a time
    frontier = list(vote)
    while frontier:
        ballots = defaultdict(Counter)
        for name in frontier:
            for net in functional_inputs(name):
                for driver in netlist.drivers.get(net, []):
                    if driver != "<port>" and driver not in row:
                        ballots[driver][vote[name]] += 1
        frontier = []
        for driver, counts in ballots.items():
            vote[driver] = max(sorted(counts), key=lambda unit: counts[unit])
            row[driver], method[driver] = vote[driver], "fanout"
            frontier.append(driver)

    # Walk back from scan and reset pins
    frontier = []
    for name in netlist.instances:
        cell = netlist.cells[netlist.instances[name]]
        for pin, net in netlist.inputs[name]:
            if TEST_PIN.match(pin) or RESET_PIN.match(pin):
                frontier += [driver for driver in netlist.drivers.get(net, []) if driver != "<port>"]
    while frontier:
        following = []
        for driver in frontier:
            if driver in row:
                continue
            row[driver], method[driver] = OTHER_ROWS["scan"], "test"
            for net in (net for pin, net in netlist.inputs[driver]):
                following += [source for source in netlist.drivers.get(net, []) if source != "<port>"]
        frontier = following

    # Walk forward from attributed drivers
    changed = True
    while changed:
        changed = False
        ballots = defaultdict(Counter)
        for name in netlist.instances:
            if name in row:
                continue
            for pin, net in netlist.inputs[name]:
                for driver in netlist.drivers.get(net, []):
                    if driver in vote:
                        ballots[name][vote[driver]] += 1
        for name, counts in ballots.items():
            vote[name] = max(sorted(counts), key=lambda unit: counts[unit])
            row[name], method[name] = vote[name], "fanin"
            changed = True

    for name in netlist.instances:
        if name not in row:
            row[name], method[name] = OTHER_ROWS["loose"], "none"
    return row, method, vote, sinks


def clock_sinks(netlist, clock_cells, vote, row):
    memo = {}

    def walk(name):
        if name in memo:
            return memo[name]
        memo[name] = Counter()
        counts = Counter()
        for net in netlist.outputs[name]:
            for load, pin in netlist.loads.get(net, []):
                if load in clock_cells:
                    counts.update(walk(load))
                elif pin in netlist.cells[netlist.instances[load]]["clocks"]:
                    counts[vote.get(load) or row.get(load, "unnamed")] += 1
        memo[name] = counts
        return counts

    sys.setrecursionlimit(100000)
    return {name: walk(name) for name in clock_cells}


# Tables

def milliwatts(value):
    return f"{value * 1e3:9.3f}"


def table(title, rows, total, extra_header=""):
    lines = [title, ""]
    lines.append(f"{'':44s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'total':>9s} "
                 f"{'share':>6s}{extra_header}")
    lines.append(f"{'':44s} {'':>7s} {'mW':>9s} {'mW':>9s} {'mW':>9s} {'mW':>9s} {'%':>6s}")
    for label, count, values, extra in rows:
        if values is None:
            lines.append(label)
            continue
        share = 100.0 * values[3] / total if total else float("nan")
        lines.append(f"{label:44s} {count:7d} {milliwatts(values[0])} {milliwatts(values[1])} "
                     f"{milliwatts(values[2])} {milliwatts(values[3])} {share:6.2f}{extra}")
    return lines


def add(target, values):
    for index in range(4):
        target[index] += values[index]


def main():
    parser = argparse.ArgumentParser(description="Power by cell group and by unit from a sign-off power table")
    parser.add_argument("--power", required=True, help="instances.tsv of the sign-off power run")
    parser.add_argument("--netlist", required=True, help="routed flat netlist (layout/final.v)")
    parser.add_argument("--liberty", required=True, help="standard cell liberty of the power run's corner")
    parser.add_argument("--macro-liberty", nargs="*", default=[], help="macro liberty files of the power run")
    parser.add_argument("--activity", required=True, help="activity.tcl the power run annotated")
    parser.add_argument("--report", required=True, help="report.json of the same sign-off run")
    parser.add_argument("--block-report", help="report.json of the partition run, for a top with partitions")
    parser.add_argument("--clock-slew", type=float, default=0.1,
                        help="clock slew in ns for the flop clock pin estimate")
    parser.add_argument("--header", default="", help="first line of the output")
    parser.add_argument("--out", help="file to write, besides standard output")
    arguments = parser.parse_args()
    started = time.time()

    progress(f"reading {arguments.liberty}")
    cells = read_cells(arguments.liberty, macro=False)
    for path in arguments.macro_liberty:
        progress(f"reading {path}")
        cells.update(read_cells(path, macro=True))
    progress(f"{len(cells)} liberty cells")

    progress(f"reading {arguments.power}")
    power = read_power(arguments.power)
    progress(f"{len(power)} instances, {sum(values[3] for _, values in power.values()) * 1e3:.3f} mW")

    progress(f"reading {arguments.netlist}")
    netlist = Netlist(arguments.netlist, cells)
    progress(f"module {netlist.top}, {len(netlist.instances)} instances, {len(netlist.drivers)} driven nets")
    if netlist.top not in RULES:
        fail(f"no unit rules for module {netlist.top}")

    # Match the power table to the netlist
    missing = [name for name in netlist.instances if name not in power]
    extra = [name for name in power if name not in netlist.instances]

    # Add fill and decap cells, which the netlist leaves out
    physical = [name for name in extra if FILL_CELL.match(power[name][0])]
    for name in physical:
        netlist.instances[name] = power[name][0]
        netlist.inputs[name], netlist.outputs[name] = [], []
    extra = [name for name in extra if not FILL_CELL.match(power[name][0])]
    progress(f"{len(physical)} fill and decap cells from the power table only")
    if missing or extra:
        fail(f"{len(missing)} netlist instances lack power (first {missing[:3]}), "
             f"{len(extra)} power rows lack an instance (first {extra[:3]})")
    wrong = [name for name in power if power[name][0] != netlist.instances[name]]
    if wrong:
        fail(f"{len(wrong)} instances have another cell in the power table, first {wrong[0]}")

    try:
        report = json.load(open(arguments.report))
        figures = report["checks"]["power"]["figures"]
        reported = {key: figures[key]["value"] for key in (
            "power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
            "sequential_power_mw", "combinational_power_mw", "macro_power_mw")}
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"cannot read the power figures of {arguments.report}: {error!r}")

    # Stand in the partition run's power for each partition
    blocks = {name for name, cell in netlist.instances.items() if cells[cell]["macro"] and not name.endswith("u_sram")
              and cell == "fdlm_part"}
    block_power = None
    if blocks:
        zero = [name for name in blocks if power[name][1][3] == 0.0]
        if zero and not arguments.block_report:
            fail(f"{len(zero)} partitions have no power in {arguments.power} and no --block-report is given")
        try:
            block = json.load(open(arguments.block_report))["checks"]["power"]["figures"]
            block_power = [block[key]["value"] * 1e-3 for key in (
                "internal_power_mw", "switching_power_mw", "leakage_power_mw", "power_mw")]
        except (OSError, ValueError, KeyError, TypeError) as error:
            fail(f"cannot read the power figures of {arguments.block_report}: {error!r}")
        if abs(sum(block_power[:3]) - block_power[3]) > 1e-6 * block_power[3]:
            fail(f"{arguments.block_report}: internal, switching and leakage do not add up to the total")

    progress("tracing the clock network")
    clock_cells, dummies, clock_nets, logic_drivers, tied = clock_network(netlist)
    progress(f"{len(clock_cells)} clock cells, {len(dummies)} dummy loads, {len(clock_nets)} clock nets")

    progress("attributing cells to units")
    row, method, vote, sinks = attribute(netlist, RULES[netlist.top], clock_cells, dummies)

    progress(f"reading {arguments.activity}")
    activity = read_activity(arguments.activity)
    flops = [name for name, cell in netlist.instances.items()
             if cells[cell]["sequential"] and not cells[cell]["macro"]]
    missing_pins = set()
    clock_pins = {name: clock_pin_power(name, cells[netlist.instances[name]], activity, arguments.clock_slew,
                                        missing_pins) for name in flops}
    above = [name for name in flops if clock_pins[name] > power[name][1][0]]
    progress(f"{len(flops)} flops, clock pin estimate {sum(clock_pins.values()) * 1e3:.3f} mW")

    def values_of(name):
        if name in blocks:
            return block_power
        return power[name][1]

    total = [0.0] * 4
    for name in netlist.instances:
        add(total, values_of(name))
    tsv_total = sum(values[3] for _, values in power.values())
    if tsv_total <= 0.0:
        fail(f"{arguments.power} sums to {tsv_total} W")
    if abs(total[3] * 1e3 - reported["power_mw"]) > 1e-3 * reported["power_mw"]:
        fail(f"the table sums to {total[3] * 1e3:.3f} mW, {arguments.report} says {reported['power_mw']:.3f} mW")

    # Groups by cell function
    groups = defaultdict(lambda: [0, [0.0] * 4])
    sizes = defaultdict(lambda: [0, [0.0] * 4])
    for name, cell_name in netlist.instances.items():
        cell = cells[cell_name]
        if cell["macro"]:
            group = "macros (partitions)" if name in blocks else "macros (SRAM)"
        elif name in clock_cells and cell["gate"]:
            group = "clock gates"
        elif name in clock_cells:
            group = "clock buffers and inverters"
            sizes[cell_name][0] += 1
            add(sizes[cell_name][1], values_of(name))
        elif name in dummies:
            group = "clock dummy loads"
        elif cell["sequential"]:
            group = "flip-flops"
        elif PHYSICAL_CELL.match(cell_name):
            group = "fill, decap and antenna"
        elif TIE_CELL.match(cell_name):
            group = "tie cells"
        elif name.startswith("spare_"):
            group = "spare cells (logic)"
        elif REPAIR_NAME.match(name) or name.startswith("scan_port_buffer"):
            group = "buffers from repair and port buffering"
        else:
            group = "synthesized logic"
        groups[group][0] += 1
        add(groups[group][1], values_of(name))

    clock_estimate = sum(clock_pins.values())
    flop_values = groups["flip-flops"][1]
    order = ["clock buffers and inverters", "clock gates", "clock dummy loads", "flip-flops",
             "synthesized logic", "buffers from repair and port buffering", "spare cells (logic)", "tie cells",
             "fill, decap and antenna", "macros (SRAM)", "macros (partitions)"]
    unknown = set(groups) - set(order)
    if unknown:
        fail(f"groups without a place in the table: {unknown}")
    group_rows = []
    for group in order:
        if group in groups:
            suffix = " *" if group == "macros (partitions)" else ""
            group_rows.append((group + suffix, groups[group][0], groups[group][1], ""))
    clock_sum = [0.0] * 4
    for group in ("clock buffers and inverters", "clock gates", "clock dummy loads"):
        if group in groups:
            add(clock_sum, groups[group][1])
    group_rows.append(("", 0, None, ""))
    group_rows.append(("total", len(netlist.instances), total, ""))
    group_rows.append(("clock network (buffers, gates, dummy loads)",
                       sum(groups[group][0] for group in order[:3] if group in groups), clock_sum, ""))
    group_rows.append(("flop clock pins, estimate (internal only)", len(flops),
                       [clock_estimate, 0.0, 0.0, clock_estimate], ""))
    group_rows.append(("flip-flops less their clock pins", len(flops),
                       [flop_values[0] - clock_estimate, flop_values[1], flop_values[2],
                        flop_values[3] - clock_estimate], ""))

    # Units
    units = defaultdict(lambda: {"count": 0, "values": [0.0] * 4, "name": 0.0, "cone": 0.0, "pins": 0.0})
    for name in netlist.instances:
        entry = units[row[name]]
        entry["pins"] += clock_pins.get(name, 0.0)
        entry["count"] += 1
        values = values_of(name)
        add(entry["values"], values)
        entry["name" if method[name] in ("name", "clock") else "cone"] += values[3]
    unit_order = [rule[1] for rule in RULES[netlist.top] if rule[1]]
    unit_order = list(dict.fromkeys(unit_order))
    unit_order += sorted(name for name in units if name.startswith("partition "))
    unit_order += [CLOCK_ROW] + list(OTHER_ROWS.values())
    if set(units) - set(unit_order):
        fail(f"units without a place in the table: {set(units) - set(unit_order)}")
    unit_rows = []
    for unit in unit_order:
        if unit not in units:
            continue
        entry = units[unit]
        suffix = " *" if unit.startswith("partition ") else ""
        unit_rows.append((unit + suffix, entry["count"], entry["values"],
                          f" {milliwatts(entry['name'])} {milliwatts(entry['cone'])} {milliwatts(entry['pins'])}"))
    unit_rows.append(("", 0, None, ""))
    unit_rows.append(("total", len(netlist.instances), total,
                      f" {milliwatts(sum(e['name'] for e in units.values()))}"
                      f" {milliwatts(sum(e['cone'] for e in units.values()))}"
                      f" {milliwatts(sum(e['pins'] for e in units.values()))}"))

    # Attribution methods
    methods = defaultdict(lambda: [0, 0.0])
    for name in netlist.instances:
        methods[method[name]][0] += 1
        methods[method[name]][1] += values_of(name)[3]
    method_labels = {
        "name": "by instance name (units, SRAMs, ties, spares, fill)",
        "clock": "by clock net tracing (clock tree row)",
        "fanout": "by fanout cone, nearest named cells' vote",
        "test": "by fanout to scan and reset pins",
        "fanin": "by fanin, drivers' vote",
        "none": "not attributed",
    }

    # Clock tree by the unit of its sinks
    clock_units = defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0, 0])
    for name in clock_cells | dummies:
        counts = sinks.get(name, Counter())
        units_reached = [unit for unit in counts if counts[unit]]
        key = units_reached[0] if len(units_reached) == 1 else ("shared levels" if units_reached else "no sinks")
        entry = clock_units[key]
        if netlist.cells[netlist.instances[name]]["gate"]:
            entry[1] += 1
            entry[3] += values_of(name)[3]
        else:
            entry[0] += 1
            entry[2] += values_of(name)[3]
    for name in flops:
        key = vote.get(name, row[name])
        clock_units[key][4] += clock_pins[name]
        clock_units[key][5] += 1

    # Reconciliation with the report
    out = []
    if arguments.header:
        out.append(arguments.header)
    out.append(f"Design {netlist.top}: {arguments.power}, {arguments.netlist}")
    out.append(f"Power table total {tsv_total * 1e3:.3f} mW over {len(power)} instances, "
               f"report.json total {reported['power_mw']:.3f} mW.")
    out.append(f"The netlist leaves out {len(physical)} fill and decap cells, which are taken from the power table.")
    if blocks:
        out.append(f"* The {len(blocks)} partitions carry 0 W in the top's power table. Their rows take the "
                   f"{block_power[3] * 1e3:.3f} mW of {arguments.block_report} each, as the top's report.json does.")
    out.append("")
    out += table("Table 1. Power by cell group", group_rows, total[3])
    out.append("")
    out.append("Clock buffers and inverters by cell")
    for cell_name in sorted(sizes, key=lambda key: -sizes[key][1][3]):
        count, values = sizes[cell_name]
        out.append(f"  {cell_name:24s} {count:6d} {values[3] * 1e3:9.3f} mW  "
                   f"(internal {values[0] * 1e3:.3f}, switching {values[1] * 1e3:.3f})")
    out.append(f"Clock pins tied off (spare flops): {tied} nets")
    if logic_drivers:
        out.append("Clock nets driven by other cells, not followed: " +
                   ", ".join(f"{cell} x{count}" for cell, count in logic_drivers.most_common()))
    out.append("")
    out.append(f"Flop clock pin estimate: liberty internal_power of each flop's clock pin at a "
               f"{arguments.clock_slew:.3f} ns slew, weighted by its when conditions from the annotated duties, "
               f"times the clock pin's toggle rate from {arguments.activity}.")
    out.append(f"It exceeds the flop's whole internal power in the power table for {len(above)} of {len(flops)} "
               f"flops. Duties missing for pins {sorted(missing_pins) or 'none'} were taken as 0.5.")
    out.append("")
    out.append("Reconciliation with report.json (mW)")
    mine = {
        "clock_power_mw": clock_sum[3],
        "sequential_power_mw": flop_values[3],
        "macro_power_mw": sum(groups[group][1][3] for group in ("macros (SRAM)", "macros (partitions)")
                              if group in groups),
    }
    mine["combinational_power_mw"] = total[3] - sum(mine.values())
    own = [total[index] - len(blocks) * block_power[index] if blocks else total[index] for index in range(4)]
    mine["internal_power_mw"] = own[0]
    mine["switching_power_mw"] = own[1]
    mine["leakage_power_mw"] = own[2]
    mine["power_mw"] = total[3]
    labels = {
        "clock_power_mw": "clock (buffers, inverters, gates, dummy loads)",
        "sequential_power_mw": "sequential (flip-flops)",
        "combinational_power_mw": "combinational (all other cells, ties, fill)",
        "macro_power_mw": "macro",
        "internal_power_mw": "internal" + (", own cells" if blocks else ""),
        "switching_power_mw": "switching" + (", own cells" if blocks else ""),
        "leakage_power_mw": "leakage" + (", own cells" if blocks else "") + " (inside the groups above)",
        "power_mw": "total",
    }
    out.append(f"  {'':48s} {'table':>9s} {'report':>9s} {'difference':>10s}")
    for key, label in labels.items():
        difference = mine[key] * 1e3 - reported[key]
        out.append(f"  {label:48s} {mine[key] * 1e3:9.3f} {reported[key]:9.3f} {difference:10.3f}")
    out.append("")
    out += table("Table 2. Power by unit", unit_rows, total[3], f" {'named':>9s} {'by cone':>9s} {'clk pins':>9s}")
    out.append("")
    out.append("'named' counts the cells placed by instance name or by clock net tracing, 'by cone' the others.")
    out.append("'clk pins' is the flop clock pin estimate inside the row's internal power.")
    out.append("")
    out.append("Attribution")
    for key in ("name", "clock", "fanout", "test", "fanin", "none"):
        if key in methods:
            count, value = methods[key]
            out.append(f"  {method_labels[key]:48s} {count:7d} cells {value * 1e3:9.3f} mW "
                       f"{100 * value / total[3]:6.2f} %")
    generated = [name for name in netlist.instances if GENERATED_NAME.match(name)]
    repaired = [name for name in netlist.instances if REPAIR_NAME.match(name)]
    for label, names in (("generated names (_12345_)", generated), ("repair and port buffers", repaired)):
        counts = Counter(method[name] for name in names)
        out.append(f"  {label}: {len(names)} cells, " +
                   ", ".join(f"{count} {key}" for key, count in counts.most_common()))
    out.append("")
    out.append("Table 3. Clock network by the unit its sinks belong to (gates and flops as attributed above)")
    out.append("")
    out.append(f"{'':32s} {'buffers':>8s} {'gates':>6s} {'buffer mW':>10s} {'gate mW':>9s} {'flops':>6s} "
               f"{'pin mW est.':>11s}")
    for key in sorted(clock_units, key=lambda key: -(clock_units[key][2] + clock_units[key][3] + clock_units[key][4])):
        buffers, gates, buffer_power, gate_power, pin_power, count = clock_units[key]
        out.append(f"{key:32s} {buffers:8d} {gates:6d} {buffer_power * 1e3:10.3f} {gate_power * 1e3:9.3f} "
                   f"{count:6d} {pin_power * 1e3:11.3f}")

    text = "\n".join(out) + "\n"
    sys.stdout.write(text)
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(text)
    progress(f"done in {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
