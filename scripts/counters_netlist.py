#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "tests" / "scan"))
from scan_chains import BUFFER, INVERTER, Level, Parser, extra_models, read_models, tokenize  # noqa: E402

PARTITIONS = ("bfc_pipe", "bfc_rebuild")
SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_]*$")
BUS_BIT = re.compile(r"(.*)\[(\d+)\]$")


# NAMES IN THE BENCH
def net_reference(module, net):
    if net.startswith("1'b"):
        raise ValueError(f"a constant ({net}) where a net was expected")
    if net in module.widths and module.widths[net] == (None, None):
        return "dut." + (net if SIMPLE_NAME.match(net) else f"\\{net} ")
    bus = BUS_BIT.match(net)
    if bus and bus.group(1) in module.widths:
        base = bus.group(1)
        return "dut." + (base if SIMPLE_NAME.match(base) else f"\\{base} ") + f"[{bus.group(2)}]"
    return "dut." + (net if SIMPLE_NAME.match(net) else f"\\{net} ")


def instance_reference(name):
    return f"dut.\\{name} "


# FLOPS BY THEIR RTL NAME
def flop_index(level):
    flops = {}
    for name, (cell, connections) in level.pins.items():
        if "$" in name and "QN" in connections:
            flops[name.split("$")[0]] = (name, cell, connections)
    return flops


def find_flop(flops, rtl_name):
    if rtl_name not in flops:
        raise KeyError(f"no flop named {rtl_name} in the netlist")
    return flops[rtl_name]


def find_segment_flop(flops, base, segment, bit):
    # Yosys keeps a count's four 12-bit segments as four words, or as one 48-bit word with segment k at
    # bits 12k to 12k+11 (pipe 3's hit count in r23's top netlist).
    if base + "segment_q[3][0]" in flops:
        return find_flop(flops, base + f"segment_q[{segment}][{bit}]")
    if base + "segment_q[0][47]" in flops and base + "segment_q[0][48]" not in flops:
        return find_flop(flops, base + f"segment_q[0][{12 * segment + bit}]")
    raise KeyError(f"{base}segment_q is neither four 12-bit words nor one 48-bit word in the netlist")


def state_models(model_paths):
    # A flop model keeps its state in IQN and drives QN from it, as yosys writes the kit's Liberty cells.
    states = set()
    for path in model_paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"\bmodule\s+(\S+?)\s*\(.*?\);(.*?)\bendmodule", text, re.S):
            if re.search(r"\breg\s+IQN\s*;", body) and re.search(r"assign\s+QN\s*=\s*IQN\s*;", body):
                states.add(name)
    return states


def deposit(flop, value, states):
    name, cell, _ = flop
    if cell not in states:
        raise ValueError(f"flop {name} is a {cell}, whose model keeps no IQN state")
    return f"{instance_reference(name)}.IQN = !({value});"


# THE COUNTERS' RESET HEAD
# Pipe 1's counter reset flop takes pipe 0's, so the flop that drives its D pin, past buffers and
# inverters, is the head of pipe 0's counters. Synthesis may have merged that flop with another one of
# the same input, and in B1 the head is a spare flop. A gate on the way is taken as the head if no flop
# is reached.
def reset_head(level, flops, states):
    _, _, connections = find_flop(flops, "g_counters[1].u_counters.rst_out_n")
    net = connections["D"]
    gate = None
    for _ in range(100):
        driver = level.driver(net)
        if driver is None or driver[0] == "port":
            raise ValueError(f"the counters' reset chain starts at {net}, which no cell drives alone")
        cell, pins = level.pins[driver[0]]
        if cell in states and "QN" in pins:
            return driver[0], cell, pins, net
        if BUFFER.match(cell) or INVERTER.match(cell):
            net = pins["A"]
            continue
        if gate is None:
            gate = (driver[0], cell, pins, net)
        return gate
    raise ValueError("the counters' reset chain runs through a loop of buffers")


# WRITERS
def write_include(level, module, flops, states, head, path, netlist):
    lines = [f"  // Written by scripts/counters_netlist.py from {netlist}", ""]

    # Icarus evaluates the value of a force once, so every force is made again when a value changes.
    lines.append("  // RESULT TAPS AND READ REQUEST")
    lines.append("  initial begin")
    lines.append("    forever begin")
    for pipe in range(4):
        cell, pins = level.pins[f"u_pipe{pipe}"]
        lines.append(f"      force {net_reference(module, pins['res_valid'])} = tap_valid[{pipe}];")
        lines.append(f"      force {net_reference(module, pins['res_hit'])} = tap_hit[{pipe}];")
    _, _, pins = find_flop(flops, "u_core_dispatch.read_valid")
    lines.append(f"      force {net_reference(module, pins['QN'])} = !request_valid;")
    for bit in range(3):
        _, _, pins = find_flop(flops, f"u_core_dispatch.read_select[{bit}]")
        lines.append(f"      force {net_reference(module, pins['QN'])} = !request_select[{bit}];")
    lines.append("      @(tap_valid or tap_hit or request_valid or request_select);")
    lines.append("    end")
    lines.append("  end")
    lines.append("")

    lines.append("  // READ RETURN")
    prefix = "g_counters[0].u_counters."
    _, _, pins = find_flop(flops, prefix + "return_out_valid")
    lines.append(f"  assign return_valid = !{net_reference(module, pins['QN'])};")
    for bit in range(48):
        _, _, pins = find_flop(flops, prefix + f"return_out_data[{bit}]")
        lines.append(f"  assign return_data[{bit}] = !{net_reference(module, pins['QN'])};")
    lines.append("")

    lines.append("  // CLEAR AT THE HEAD OF THE RESET CHAIN")
    instance, cell, pins, net = head
    if "QN" in pins and cell in states:
        lines.append(f"  // head flop {instance}")
        lines.append("  always @(posedge clear) begin")
        lines.append(f"    {instance_reference(instance)}.IQN = 1'b1;")
        lines.append("  end")
    else:
        lines.append(f"  // head gate {instance} ({cell})")
        lines.append("  always @(clear) begin")
        lines.append(f"    if (clear) force {net_reference(module, net)} = 1'b0;")
        lines.append(f"    else release {net_reference(module, net)};")
        lines.append("  end")
    lines.append("")

    lines.append("  // PRELOAD")
    lines.append("  always @(preload_now) begin")
    for pipe in range(4):
        for count in range(2):
            select = 4 * count + pipe
            base = f"g_counters[{pipe}].u_counters.g_count[{count}]."
            lines.append(f"    if (preload_mask[{select}]) begin")
            for segment in range(4):
                if segment == 3:
                    lines.append("      if (!preload_lower_only) begin")
                indent = "        " if segment == 3 else "      "
                for bit in range(12):
                    flop = find_segment_flop(flops, base, segment, bit)
                    lines.append(indent + deposit(flop, f"preload_value[{select}][{12 * segment + bit}]", states))
                if segment == 3:
                    lines.append("      end")
                else:
                    flop = find_flop(flops, base + f"full_q[{segment}]")
                    lines.append(indent + deposit(flop, f"&preload_value[{select}][{12 * segment + 11}:{12 * segment}]",
                                                  states))
            lines.append("    end")
    lines.append("  end")
    Path(path).write_text("\n".join(lines) + "\n")


def write_partitions(module, path):
    # Empty stand-ins: every pin is an input, so that the pipes' result pins are driven by force alone.
    widths = {}
    for cell, name, pins in module.instances:
        if cell in PARTITIONS:
            ports = widths.setdefault(cell, {})
            for pin, bits in pins.items():
                ports[pin] = max(ports.get(pin, 1), len(bits))
    missing = [cell for cell in PARTITIONS if cell not in widths]
    if missing:
        raise ValueError(f"the netlist has no instance of {', '.join(missing)}")
    text = []
    for cell, ports in widths.items():
        names = list(ports)
        text.append(f"module {cell} (")
        text.append(",\n".join(f"  input wire [{ports[pin] - 1}:0] {pin}" for pin in names))
        text.append(");\nendmodule\n")
    Path(path).write_text("\n".join(text))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    modules = Parser(tokenize(Path(arguments.netlist).read_text())).modules()
    if "bfc_top" not in modules:
        print(f"COUNTERS FAIL: no module bfc_top in {arguments.netlist}")
        return 1
    module = modules["bfc_top"]
    library = read_models(arguments.models)
    missing = extra_models({"bfc_top": module}, library, out / "extra_cells.v")
    missing = [cell for cell in missing if cell not in PARTITIONS]
    if missing:
        print(f"COUNTERS FAIL: no model for {', '.join(missing)}")
        return 1
    library.update(read_models([out / "extra_cells.v"]))

    try:
        level = Level(module, library)
        flops = flop_index(level)
        states = state_models(arguments.models)
        head = reset_head(level, flops, states)
        write_include(level, module, flops, states, head, out / "counters_netlist.svh", arguments.netlist)
        write_partitions(module, out / "partitions.v")
    except (KeyError, ValueError) as problem:
        print(f"COUNTERS FAIL: {problem}")
        return 1
    print(f"counters: {len(flops)} flops indexed, reset head {head[0]} ({head[1]})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
