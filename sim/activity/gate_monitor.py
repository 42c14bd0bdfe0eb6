#!/usr/bin/env python3
# Gate enable and register load monitor

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import gate_activity

FUNCTION = """  // Name the partition instance that the monitor is bound into
  function automatic string parent_name(string path);
    int last, previous;
    last = -1;
    previous = -1;
    for (int i = 0; i < path.len(); i++) begin
      if (path.getc(i) == ".") begin
        previous = last;
        last = i;
      end
    end
    return path.substr(previous + 1, last - 1);
  endfunction
"""


def blocks(text, keyword):
    # Yield name and body of each keyword ( name ) { ... } block
    for match in re.finditer(keyword + r'\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
        depth, index = 1, match.end()
        while depth:
            if index >= len(text):
                sys.exit(f"gate_monitor: unbalanced braces in {keyword} {match.group(1)}")
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        yield match.group(1), text[match.end():index - 1]


def read_functions(path, wanted):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"gate_monitor: cannot read {path}: {error}")
    functions = {}
    for cell, body in blocks(text, "cell"):
        if cell not in wanted:
            continue
        outputs = {}
        for pin, pin_body in blocks(body, "pin"):
            if re.search(r'direction\s*:\s*"?output', pin_body):
                function = re.search(r'function\s*:\s*"([^"]*)"', pin_body)
                if function:
                    outputs[pin] = function.group(1)
        functions[cell] = outputs
    if not functions:
        sys.exit(f"gate_monitor: {path} holds none of the netlist's cells")
    return functions


def to_verilog(function, pins):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\)\s+\(", ")&(", expression)
    return re.sub(r"\b([A-Z][A-Z0-9_]*)\b", lambda m: pins[m.group(1)], expression)


def split_register(name):
    rtl = re.sub(r"\$.*$", "", name)
    match = re.match(r"^(.*?)(\[(\d+)\])?$", rtl)
    return match.group(1), match.group(3)


def main():
    parser = argparse.ArgumentParser(description="Write the bind module that counts open gates and register loads")
    parser.add_argument("--synth", required=True, help="synthesized partition netlist")
    parser.add_argument("--final", required=True, help="final partition netlist")
    parser.add_argument("--liberty", required=True, help="standard cell Liberty with the gate functions")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    print(f"gate_monitor: reading {arguments.synth}")
    synth = gate_activity.Netlist(arguments.synth)
    print(f"gate_monitor: reading {arguments.final}")
    final = gate_activity.Netlist(arguments.final)
    gates = sorted(name for name, cell in synth.cells.items() if cell in gate_activity.GATE_CELLS)
    if not gates:
        sys.exit(f"gate_monitor: no clock gates in {arguments.synth}")
    print(f"gate_monitor: {len(gates)} gates")
    print(f"gate_monitor: reading {arguments.liberty}")
    functions = read_functions(arguments.liberty, set(synth.cells.values()))

    names = {}
    leaves = {}
    lines = []
    cone_cells = set()

    def reference(net):
        if net in ("1'h0", "1'b0"):
            return "1'b0"
        if net in ("1'h1", "1'b1"):
            return "1'b1"
        if net in names:
            return names[net]
        if net not in synth.driver:
            port = re.match(r"^(\w+)(\[\d+\])?$", net)
            if not port:
                sys.exit(f"gate_monitor: undriven net {net}")
            names[net] = "fdlm_part." + net
            return names[net]
        cell, pin = synth.driver[net]
        kind = synth.cells[cell]
        if kind.startswith("RM_"):
            sys.exit(f"gate_monitor: memory output in an enable cone: {cell} {pin}")
        if gate_activity.FLOP_PATTERN.match(kind):
            variable, index = split_register(cell)
            leaves.setdefault(variable, set()).add(int(index) if index is not None else -1)
            key = "leaf_" + re.sub(r"\W", "_", variable)
            names[net] = f"{key}[{index}]" if index is not None else f"{key}[0]"
            return names[net]
        wire = "n_" + re.sub(r"\W", "_", net)
        names[net] = wire
        if kind not in functions:
            sys.exit(f"gate_monitor: no function for {kind}")
        if kind.startswith("sg13g2_tie"):
            lines.append(f"  wire {wire} = 1'b{0 if 'lo' in kind else 1};")
            return wire
        function = functions[kind].get(pin)
        if function is None:
            sys.exit(f"gate_monitor: {kind} has no function on {pin}")
        inputs = {p: reference(n) for p, n in synth.pins[cell].items() if p not in gate_activity.OUTPUT_PINS}
        lines.append(f"  wire {wire} = {to_verilog(function, inputs)};")
        cone_cells.add(cell)
        return wire

    # Copy each enable cone back to its register leaves
    sys.setrecursionlimit(100000)
    enables = [reference(synth.pins[gate]["GATE"]) for gate in gates]
    print(f"gate_monitor: {len(cone_cells)} cells in the enable cones, {len(leaves)} register leaves")

    # Group the final netlist's flops by register
    flops = [name for name in final.cells if final.is_flop(name) and not name.startswith("spare_")]
    groups = {}
    for name in flops:
        variable, index = split_register(name)
        groups.setdefault(variable, set()).add(int(index) if index is not None else -1)
    group_names = sorted(groups)

    out = [f"// Gate enable and register load monitor, generated by sim/activity/gate_monitor.py from {arguments.synth}",
           "", "module gate_monitor (input logic core_clk, input logic core_rst_n);", ""]
    out.append("  // Register leaves of the enable cones")
    for variable, bits in sorted(leaves.items()):
        key = "leaf_" + re.sub(r"\W", "_", variable)
        out.append(f"  logic [{max(max(bits), 0)}:0] {key};")
        out.append(f"  assign {key} = fdlm_part.{variable};")
    out.append("")
    out.append("  // Enable cones")
    out += lines
    out.append("")
    out.append(f"  logic [{len(gates) - 1}:0] open;")
    for index, enable in enumerate(enables):
        out.append(f"  assign open[{index}] = {enable};")
    out.append("")
    out.append("  // Register groups")
    for index, variable in enumerate(group_names):
        bits = groups[variable]
        out.append(f"  logic [{max(max(bits), 0)}:0] group_{index}, group_{index}_last;")
        out.append(f"  assign group_{index} = fdlm_part.{variable};")
    out.append("")
    out += FUNCTION.splitlines()
    out.append("")
    out.append("  string folder, part;")
    out.append("  longint cycles, step_cycles;")
    out.append("  logic stepping;")
    out.append(f"  longint open_step [{len(gates)}];")
    out.append(f"  longint load_step [{len(group_names)}];")
    out.append(f"  longint open_count [{len(gates)}];")
    out.append(f"  longint load_count [{len(group_names)}];")
    out.append("  initial begin")
    out.append('    if (!$value$plusargs("activity_folder=%s", folder)) $fatal(1, "gate_monitor: no +activity_folder");')
    out.append('    part = parent_name($sformatf("%m"));')
    out.append("    cycles = 0;")
    out.append("    step_cycles = 0;")
    out.append("    stepping = 0;")
    out.append(f"    for (int i = 0; i < {len(gates)}; i++) open_step[i] = 0;")
    out.append(f"    for (int i = 0; i < {len(group_names)}; i++) load_step[i] = 0;")
    out.append(f"    for (int i = 0; i < {len(gates)}; i++) open_count[i] = 0;")
    out.append(f"    for (int i = 0; i < {len(group_names)}; i++) load_count[i] = 0;")
    out.append("  end")
    out.append("")
    out.append("  // Count at each rising edge, from the values before it")
    out.append("  always @(posedge core_clk) begin")
    out.append("    if (core_rst_n) begin")
    out.append("      cycles <= cycles + 1;")
    out.append("      if (fdlm_part.vin_valid_q) stepping <= 1'b1;")
    out.append("      if (stepping || fdlm_part.vin_valid_q) begin")
    out.append("        step_cycles <= step_cycles + 1;")
    out.append(f"        for (int i = 0; i < {len(gates)}; i++) open_step[i] <= open_step[i] + longint'(open[i]);")
    for index in range(len(group_names)):
        out.append(f"        if (group_{index} != group_{index}_last) load_step[{index}] <= load_step[{index}] + 1;")
    out.append("      end")
    out.append(f"      for (int i = 0; i < {len(gates)}; i++) open_count[i] <= open_count[i] + longint'(open[i]);")
    for index in range(len(group_names)):
        out.append(f"      if (group_{index} != group_{index}_last) load_count[{index}] <= load_count[{index}] + 1;")
    out.append("    end")
    for index in range(len(group_names)):
        out.append(f"    group_{index}_last <= group_{index};")
    out.append("  end")
    out.append("")
    out.append("  // Write the counts")
    out.append("  final begin")
    out.append("    int file;")
    out.append('    file = $fopen({folder, "/counts.", part, ".txt"}, "w");')
    out.append('    if (file == 0) $display("gate_monitor: cannot write the counts of %s", part);')
    out.append('    $fwrite(file, "cycles %0d %0d\\n", cycles, step_cycles);')
    for index, gate in enumerate(gates):
        out.append(f'    $fwrite(file, "gate {gate} %0d %0d %0d %0d\\n", open_count[{index}], cycles, open_step[{index}], step_cycles);')
    for index, variable in enumerate(group_names):
        out.append(f'    $fwrite(file, "group {variable} %0d %0d %0d %0d\\n", load_count[{index}], cycles, load_step[{index}], step_cycles);')
    out.append("    $fclose(file);")
    out.append("  end")
    out.append("")
    out.append("endmodule")
    out.append("")
    out.append("bind fdlm_part gate_monitor u_gate_monitor (.core_clk(core_clk), .core_rst_n(core_rst_n));")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print(f"gate_monitor: wrote {arguments.out}, {len(group_names)} register groups")


if __name__ == "__main__":
    main()
