#!/usr/bin/env python3
import argparse
import json
import random
import re
import sys
from pathlib import Path

BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
SCAN_FLOP = re.compile(r"^SDF")
PLAIN_FLOP = re.compile(r"^DFF")
MEMORY = re.compile(r"^fakeram")

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBdDhHoO][0-9a-fA-FxXzZ_?]+)|(\d+)|(\S)")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


# NETLIST PARSING

class Module:
    def __init__(self, name):
        self.name = name
        self.order = []
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []

    def port_bits(self, name):
        msb, lsb = self.widths.get(name, (None, None))
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(COMMENT.sub(" ", text)):
        escaped, word, constant, number, symbol = match.groups()
        if escaped is not None:
            tokens.append(("id", escaped))
        elif word is not None:
            tokens.append(("id", word))
        elif constant is not None:
            tokens.append(("const", constant))
        elif number is not None:
            tokens.append(("num", number))
        else:
            tokens.append(("sym", symbol))
    return tokens


def constant_bits(text):
    width, value = text.split("'")
    base = value.lstrip("sS")[0].lower()
    digits = value.lstrip("sS")[1:].replace("_", "")
    width = int(width) if width else 32
    if base == "b":
        bits = digits
    elif "x" in digits.lower() or "z" in digits.lower():
        bits = "x" * width
    else:
        bits = bin(int(digits, {"h": 16, "d": 10, "o": 8}[base]))[2:]
    bits = bits.rjust(width, "0")[-width:]
    return [f"1'b{bit.lower()}" for bit in bits]


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else ("end", "")

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token[1] != expected:
            raise SyntaxError(f"expected '{expected}', found '{token[1]}' at token {self.position}")
        self.position += 1
        return token

    def range(self):
        self.take("[")
        msb = int(self.take()[1])
        lsb = msb
        if self.peek()[1] == ":":
            self.take(":")
            lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = self.expression(module)
            while self.peek()[1] == ",":
                self.take(",")
                bits += self.expression(module)
            self.take("}")
            return bits
        if kind == "const":
            self.take()
            return constant_bits(value)
        if kind == "num":
            self.take()
            return constant_bits(f"32'd{value}")
        self.take()
        if self.peek()[1] == "[":
            msb, lsb = self.range()
            step = -1 if msb >= lsb else 1
            return [f"{value}[{i}]" for i in range(msb, lsb + step, step)]
        return module.port_bits(value)

    def declaration(self, module, direction):
        while self.peek()[1] in ("wire", "reg", "logic", "signed", "tri"):
            self.take()
        width = self.range() if self.peek()[1] == "[" else (None, None)
        while True:
            name = self.take()[1]
            module.widths[name] = width
            if direction:
                module.ports[name] = direction
                if name not in module.order:
                    module.order.append(name)
            if self.peek()[1] == "=":
                self.take("=")
                right = self.expression(module)
                module.assigns.append((module.port_bits(name), right))
            if self.peek()[1] != ",":
                break
            self.take(",")
            if self.peek()[1] in ("input", "output", "inout"):
                return
        if self.peek()[1] == ";":
            self.take(";")

    def skip_statement(self):
        depth = 0
        while self.peek()[0] != "end":
            value = self.take()[1]
            if value in ("(", "[", "{"):
                depth += 1
            elif value in (")", "]", "}"):
                depth -= 1
            elif value == ";" and depth <= 0:
                return

    def instance(self, module, cell):
        if self.peek()[1] == "#":
            self.take("#")
            self.skip_group()
        name = self.take()[1]
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            bits = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            pins[pin] = bits
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))

    def skip_group(self):
        self.take("(")
        depth = 1
        while depth:
            value = self.take()[1]
            if value == "(":
                depth += 1
            elif value == ")":
                depth -= 1

    def module(self):
        self.take("module")
        module = Module(self.take()[1])
        if self.peek()[1] == "#":
            self.take("#")
            self.skip_group()
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                kind, value = self.peek()
                if value in ("input", "output", "inout"):
                    self.take()
                    self.declaration(module, value)
                    continue
                self.take()
                if kind == "id":
                    module.order.append(value)
            self.take(")")
        self.take(";")
        while self.peek()[1] != "endmodule":
            kind, value = self.peek()
            if kind == "end":
                raise SyntaxError(f"module {module.name} has no endmodule")
            if value in ("input", "output", "inout"):
                self.take()
                self.declaration(module, value)
            elif value in ("wire", "reg", "logic", "tri"):
                self.declaration(module, None)
            elif value == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.append((left, right))
            elif kind == "id" and (self.peek(1)[0] == "id" or self.peek(1)[1] == "#"):
                self.take()
                self.instance(module, value)
            else:
                self.skip_statement()
        self.take("endmodule")
        return module

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            if self.peek()[1] == "module":
                module = self.module()
                found[module.name] = module
            else:
                self.take()
        return found


MODEL_MODULE = re.compile(r"\bmodule\s+\\?(\S+?)\s*\((.*?)\)\s*;(.*?)\bendmodule", re.S)
MODEL_PORT = re.compile(r"\b(input|output|inout)\b\s*(?:wire|reg|logic)?\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]*?)(?=;|\binput\b|\boutput\b|\binout\b|$)", re.S)


def read_models(paths):
    # Only port directions and widths are read from the cell and macro models.
    cells = {}
    for path in paths:
        text = COMMENT.sub(" ", Path(path).read_text())
        for name, header, body in MODEL_MODULE.findall(text):
            module = Module(name)
            for direction, width, names in MODEL_PORT.findall(header + ";" + body):
                bounds = (None, None)
                if width:
                    msb, lsb = re.findall(r"\d+", width)
                    bounds = (int(msb), int(lsb))
                for port in re.findall(r"[A-Za-z_][A-Za-z0-9_]*", names):
                    if port in ("wire", "reg", "logic"):
                        continue
                    module.ports[port] = direction
                    module.widths[port] = bounds
                    module.order.append(port)
            cells[name] = module
    return cells


# CONNECTIVITY

class Level:
    def __init__(self, module, library):
        self.module = module
        self.library = library
        self.parent = {}
        self.drivers = {}
        self.loads = {}
        self.pins = {}
        for left, right in module.assigns:
            for a, b in zip(left, right):
                self.union(a, b)
        for name, direction in module.ports.items():
            for bit in module.port_bits(name):
                net = self.find(bit)
                if direction == "input":
                    self.drivers.setdefault(net, []).append(("port", bit))
                else:
                    self.loads.setdefault(net, []).append(("port", bit))
        for cell, name, pins in module.instances:
            master = library.get(cell)
            connections = {}
            for pin, bits in pins.items():
                keys = instance_pin_keys(master, pin, len(bits))
                for key, bit in zip(keys, bits):
                    net = self.find(bit)
                    connections[key] = net
                    base = key.split("[")[0]
                    direction = master.ports.get(base, "input") if master else "input"
                    if direction == "output":
                        self.drivers.setdefault(net, []).append((name, key))
                    else:
                        self.loads.setdefault(net, []).append((name, key))
            self.pins[name] = (cell, connections)

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def union(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            # Keep the port name as the root, so that nets read as ports in messages.
            if b in self.module.ports or b.split("[")[0] in self.module.ports:
                a, b = b, a
            self.parent[b] = a

    def driver(self, net):
        drivers = self.drivers.get(net, [])
        return drivers[0] if len(drivers) == 1 else None

    def source(self, net, through_gates):
        # Walks back through buffers, inverters and, for clocks, clock gates to a port.
        inversions = 0
        for _ in range(1000):
            if net.startswith("1'b"):
                return net, inversions
            driver = self.driver(net)
            if driver is None:
                return f"undriven net {net}" if not self.drivers.get(net) else f"net {net} with two drivers", inversions
            instance, pin = driver
            if instance == "port":
                return pin, inversions
            cell, connections = self.pins[instance]
            if BUFFER.match(cell):
                net = connections.get("A")
            elif INVERTER.match(cell):
                inversions += 1
                net = connections.get("A")
            elif through_gates and CLOCK_GATE.match(cell) and pin == "GCLK":
                net = connections.get("CLK")
            else:
                return f"{cell} {instance}", inversions
            if net is None:
                return f"unconnected input of {instance}", inversions
        return "a loop", inversions


def instance_pin_keys(master, pin, count):
    if master is not None and pin in master.widths and master.widths[pin][0] is not None:
        return master.port_bits(pin)
    if count == 1:
        return [pin]
    return [f"{pin}[{i}]" for i in range(count - 1, -1, -1)]


# CHAIN TRACE

def chain_step(level, net, summaries):
    # From one chain net, follow buffers and inverters to every scan input they reach.
    sinks = []
    frontier = [(net, 0)]
    seen = set()
    while frontier:
        net, inversions = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in level.loads.get(net, []):
            if instance == "port":
                if pin.startswith("scan_out["):
                    sinks.append(("port", pin, inversions))
                continue
            cell, connections = level.pins[instance]
            if SCAN_FLOP.match(cell) and pin == "SI":
                sinks.append((instance, pin, inversions))
            elif cell in summaries and pin.startswith("scan_in["):
                sinks.append((instance, pin, inversions))
            elif BUFFER.match(cell) and "Y" in connections:
                frontier.append((connections["Y"], inversions))
            elif INVERTER.match(cell) and "Y" in connections:
                frontier.append((connections["Y"], inversions + 1))
    return sinks


def analyse(module_name, modules, library, summaries):
    module = modules[module_name]
    for cell, _, _ in module.instances:
        if cell in modules and cell not in summaries:
            analyse(cell, modules, library, summaries)
    level = Level(module, {**library, **{name: modules[name] for name in summaries}})
    errors = []

    # SCAN FLOPS
    flops = [name for name, (cell, _) in level.pins.items() if SCAN_FLOP.match(cell)]
    plain = [name for name, (cell, _) in level.pins.items() if PLAIN_FLOP.match(cell)]
    if plain:
        errors.append(f"{len(plain)} flops without a scan input, for example {plain[0]}")

    # ENABLES AND CLOCKS
    faults = {}
    clock_of = {}
    for name, (cell, connections) in level.pins.items():
        pin = "SE" if SCAN_FLOP.match(cell) or CLOCK_GATE.match(cell) else "scan_en" if cell in summaries else None
        if pin is None:
            continue
        enable, inversions = level.source(connections.get(pin, "1'bx"), False)
        if enable != "scan_en" or inversions % 2:
            source = f"{enable}, inverted" if inversions % 2 else enable
            faults.setdefault(f"{pin} of {cell} from {source}", []).append(name)
        if SCAN_FLOP.match(cell):
            root, inversions = level.source(connections.get("CLK", "1'bx"), True)
            if inversions % 2:
                faults.setdefault(f"CLK of {cell} from {root}, inverted", []).append(name)
            clock_of[name] = root
    for fault, names in faults.items():
        count = "1 instance" if len(names) == 1 else f"{len(names)} instances"
        errors.append(f"{count} with {fault}, for example {names[0]}")

    # CHAINS
    chains = []
    on_chain = {}
    count = len(module.port_bits("scan_in")) if "scan_in" in module.ports else 0
    for index in range(count):
        chain = {"index": index, "flops": 0, "inverters": 0, "clocks": [], "error": None}
        net = level.find(f"scan_in[{index}]")
        visited = set()
        while True:
            sinks = chain_step(level, net, summaries)
            if not sinks:
                chain["error"] = f"broken after {chain['flops']} flops, net {net} reaches no scan input"
                break
            if len(sinks) > 1:
                names = ", ".join(f"{instance}/{pin}" for instance, pin, _ in sinks[:3])
                chain["error"] = f"forks after {chain['flops']} flops into {names}"
                break
            instance, pin, inversions = sinks[0]
            chain["inverters"] += inversions
            if instance == "port":
                if pin != f"scan_out[{index}]":
                    chain["error"] = f"ends at {pin}"
                break
            if (instance, pin) in visited:
                chain["error"] = f"loops back to {instance}"
                break
            visited.add((instance, pin))
            on_chain.setdefault(f"{instance}/{pin}", []).append(index)
            cell, connections = level.pins[instance]
            if cell in summaries:
                inner = summaries[cell]["chains"][int(pin[8:-1])]
                if inner["error"]:
                    chain["error"] = f"runs through {instance} chain {inner['index']}, which is {inner['error']}"
                    break
                chain["flops"] += inner["flops"]
                chain["inverters"] += inner["inverters"]
                for clock in inner["clocks"]:
                    root, _ = level.source(connections.get(clock, "1'bx"), True)
                    if root not in chain["clocks"]:
                        chain["clocks"].append(root)
                net = connections[f"scan_out[{pin[8:-1]}]"]
                continue
            chain["flops"] += 1
            if clock_of[instance] not in chain["clocks"]:
                chain["clocks"].append(clock_of[instance])
            net = connections.get("QN")
            if net is None:
                chain["error"] = f"broken at {instance}, whose QN is unconnected"
                break
        if len(chain["clocks"]) > 1:
            errors.append(f"chain {index} mixes clocks {', '.join(chain['clocks'])}")
        if chain["inverters"] % 2:
            errors.append(f"chain {index} has an odd number of inverters ({chain['inverters']}) between its flops")
        if chain["error"]:
            errors.append(f"chain {index} {chain['error']}")
        chains.append(chain)

    # COVERAGE
    missing = [name for name in flops if f"{name}/SI" not in on_chain]
    if missing:
        errors.append(f"{len(missing)} scan flops are on no chain, for example {missing[0]}")
    for name, (cell, _) in level.pins.items():
        if cell in summaries:
            for inner in summaries[cell]["chains"]:
                if f"{name}/scan_in[{inner['index']}]" not in on_chain:
                    errors.append(f"chain {inner['index']} of {name} is on no chain of {module_name}")
    shared = [name for name, indices in on_chain.items() if len(indices) > 1]
    if shared:
        errors.append(f"{len(shared)} scan inputs are on two chains, for example {shared[0]}")
    below = sum(summaries[cell]["scan_flops"] for cell, _ in level.pins.values() if cell in summaries)
    memories = [name for name, (cell, _) in level.pins.items() if MEMORY.match(cell)]
    for name, (cell, _) in level.pins.items():
        if cell in summaries:
            memories += [f"{name}/{inner}" for inner in summaries[cell]["memories"]]

    summaries[module_name] = {
        "module": module_name,
        "scan_flops": len(flops) + below,
        "own_scan_flops": len(flops),
        "chains": chains,
        "memories": memories,
        "errors": errors,
    }
    return summaries[module_name]


# CELL MODELS

ICG_MODEL = """module {name} (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  reg enable_latch;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
"""


def extra_models(modules, library, path):
    # The clock gates' latch is not in the kit's Liberty functions, so it is written here. Cells with no
    # signal pin (taps, fillers, decaps) get empty modules. Any other cell without a model stops the run.
    text = []
    missing = []
    for module in modules.values():
        for cell, name, pins in module.instances:
            if cell in library or cell in modules or cell in text:
                continue
            if CLOCK_GATE.match(cell):
                text.append(cell)
            elif not any(pins.values()):
                text.append(cell)
            elif cell not in missing:
                missing.append(cell)
    lines = []
    for cell in dict.fromkeys(text):
        if CLOCK_GATE.match(cell):
            lines.append(ICG_MODEL.format(name=cell))
        else:
            lines.append(f"module {cell} ();\nendmodule\n")
    Path(path).write_text("\n".join(lines))
    return missing


# TESTBENCH

def testbench(module, summary, cycles, path):
    clocks = [name for name in ("clk", "ring_clk") if name in module.ports]
    domains = {clock: [] for clock in clocks}
    for chain in summary["chains"]:
        clock = chain["clocks"][0] if len(chain["clocks"]) == 1 and chain["clocks"][0] in domains else "clk"
        domains[clock].append(chain["index"])
    generator = random.Random(7)
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]

    lines.append("  // PORTS")
    for name in module.order:
        direction = module.ports[name]
        msb, lsb = module.widths.get(name, (None, None))
        width = f" [{msb}:{lsb}]" if msb is not None else ""
        kind = "wire " if direction == "output" else "logic"
        lines.append(f"  {kind}{width} {name};")
    lines += ["", f"  {module.name} dut (.*);", ""]

    # The ring clock runs at another rate in shift, so a chain that mixes the two clocks loses its pattern.
    lines.append("  // CLOCKS")
    periods = {"clk": 10.0, "ring_clk": 13.0}
    for clock in clocks:
        lines.append(f"  initial {clock} = 1'b0;")
        lines.append(f"  always #{periods[clock] / 2} {clock} = ~{clock};")
    lines += ["", "  // FUNCTIONAL INPUTS", "  initial scan_en = 1'b1;", "", "  always @(negedge clk) begin"]
    for name in module.order:
        if module.ports[name] != "input" or name in clocks or name in ("scan_en", "scan_in"):
            continue
        msb, lsb = module.widths.get(name, (None, None))
        width = 1 if msb is None else abs(msb - lsb) + 1
        words = ", ".join(["$urandom"] * ((width + 31) // 32))
        lines.append(f"    {name} <= {width}'({{{words}}});")
    lines += ["  end", ""]

    lines += [
        "  // PATTERN",
        "  function automatic logic [31:0] next_state(logic [31:0] state);",
        "    state ^= state << 13;",
        "    state ^= state >> 17;",
        "    state ^= state << 5;",
        "    return state;",
        "  endfunction",
        "",
        "  int record;",
        "  string record_path;",
        "",
        "  initial begin",
        "    scan_in = '0;",
        "    if (!$value$plusargs(\"record=%s\", record_path)) record_path = \"scan_shift.rec\";",
        "    record = $fopen(record_path, \"w\");",
        "  end",
        "",
    ]
    for clock, indices in domains.items():
        if not indices:
            lines.append(f"  bit {clock}_done = 1'b1;")
            continue
        seeds = ", ".join(f"32'h{generator.getrandbits(31) | 1:08x}" for _ in indices)
        lines += [
            f"  // CHAINS ON {clock.upper()}",
            f"  int {clock}_cycle = 0;",
            f"  bit {clock}_done = 1'b0;",
            f"  logic [31:0] {clock}_state [{len(indices)}] = '{{{seeds}}};",
            "",
            f"  always @(negedge {clock}) begin",
            f"    if ({clock}_cycle < {cycles[clock]}) begin",
            f"      $fwrite(record, \"{clock} %0d\", {clock}_cycle);",
        ]
        for slot, index in enumerate(indices):
            lines += [
                f"      {clock}_state[{slot}] = next_state({clock}_state[{slot}]);",
                f"      $fwrite(record, \" %0d:%b%b\", {index}, {clock}_state[{slot}][0], scan_out[{index}]);",
                f"      scan_in[{index}] = {clock}_state[{slot}][0];",
            ]
        lines += [
            "      $fwrite(record, \"\\n\");",
            f"      {clock}_cycle++;",
            "    end else begin",
            f"      {clock}_done = 1'b1;",
            "    end",
            "  end",
            "",
        ]
    # A macro enabled during shift would lose its contents, so every clock edge with ce_in high is counted.
    memories = summary["memories"]
    if memories:
        lines += ["  // MEMORY ENABLES", f"  int memory_enables [{len(memories)}] = '{{default: 0}};", "",
                  "  always @(posedge clk) begin"]
        for slot, memory in enumerate(memories):
            reference = ".".join(f"\\{part} " for part in memory.split("/"))
            lines.append(f"    if (dut.{reference}.ce_in !== 1'b0) memory_enables[{slot}]++;")
        lines += ["  end", ""]
    lines += [
        "  initial begin",
        f"    wait ({' && '.join(f'{clock}_done' for clock in clocks)});",
    ]
    for slot, memory in enumerate(memories):
        lines.append(f"    $fwrite(record, \"memory {memory} %0d\\n\", memory_enables[{slot}]);")
    lines += [
        "    $fclose(record);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    Path(path).write_text("\n".join(lines) + "\n")
    return domains


# COMMANDS

def command_prepare(arguments):
    modules = {}
    for path in arguments.netlists:
        modules.update(Parser(tokenize(Path(path).read_text())).modules())
    if arguments.top not in modules:
        print(f"SCAN FAIL: module {arguments.top} is in none of {', '.join(arguments.netlists)}")
        return 1
    library = read_models(arguments.models)
    missing = extra_models(modules, library, Path(arguments.out) / "extra_cells.v")
    if missing:
        print(f"SCAN FAIL: no simulation model for {', '.join(missing)}")
        return 1
    library.update(read_models([Path(arguments.out) / "extra_cells.v"]))

    summaries = {}
    summary = analyse(arguments.top, modules, library, summaries)
    longest = max([chain["flops"] for chain in summary["chains"] if not chain["error"]] + [0])
    if any(chain["error"] for chain in summary["chains"]):
        longest = max(longest, summary["scan_flops"])
    cycles = {"clk": 2 * longest + 256, "ring_clk": 2 * longest + 256}
    domains = testbench(modules[arguments.top], summary, cycles, Path(arguments.out) / "scan_shift_tb.sv")
    summary["domains"] = domains
    summary["levels"] = {name: summaries[name] for name in summaries if name != arguments.top}
    Path(arguments.out, "chains.json").write_text(json.dumps(summary, indent=1) + "\n")
    return 0


def command_check(arguments):
    summary = json.loads(Path(arguments.out, "chains.json").read_text())
    inputs = {}
    outputs = {}
    memories = {}
    record = Path(arguments.out, "scan_shift.rec")
    if record.exists():
        for line in record.read_text().splitlines():
            fields = line.split()
            if fields[0] == "memory":
                memories[fields[1]] = int(fields[2])
                continue
            for field in fields[2:]:
                index, bits = field.split(":")
                inputs.setdefault(int(index), []).append(bits[0])
                outputs.setdefault(int(index), []).append(bits[1])

    failures = list(summary["errors"])
    for name, below in summary.get("levels", {}).items():
        failures += [f"{name}: {error}" for error in below["errors"]]
    rows = []
    for chain in summary["chains"]:
        index = chain["index"]
        clock = next((clock for clock, indices in summary["domains"].items() if index in indices), "?")
        seen_in = inputs.get(index, [])
        seen_out = outputs.get(index, [])
        expected = None if chain["error"] else chain["flops"]
        delay, inverted, result = verdict(seen_in, seen_out, expected)
        if result != "pass":
            failures.append(f"chain {index}: {result}")
        rows.append((index, clock, chain["flops"] if expected is not None else "-", delay if delay is not None else "-",
                     "-" if delay is None else ("inverted" if inverted else "true"), len(seen_in), result))

    print(f"{summary['module']}: {summary['scan_flops']} scan flops, {summary['own_scan_flops']} in this module")
    print(f"{'chain':>5}  {'clock':<9} {'flops':>6} {'delay':>6}  {'polarity':<8} {'cycles':>6}  result")
    for row in rows:
        print(f"{row[0]:>5}  {row[1]:<9} {row[2]:>6} {row[3]:>6}  {row[4]:<8} {row[5]:>6}  {row[6]}")
    enabled = [f"{name} ({count} cycles)" for name, count in memories.items() if count]
    unseen = [name for name in summary["memories"] if name not in memories]
    print(f"SRAM macros enabled during shift: {len(enabled)} of {len(summary['memories'])}")
    if enabled:
        failures.append(f"SRAM macros enabled during shift: {', '.join(enabled)}")
    if unseen:
        failures.append(f"{len(unseen)} SRAM macros were not monitored")
    on_chains = sum(chain["flops"] for chain in summary["chains"])
    if on_chains != summary["scan_flops"] and not any(chain["error"] for chain in summary["chains"]):
        failures.append(f"chains hold {on_chains} flops, the netlist has {summary['scan_flops']}")
    for failure in failures:
        print(f"  {failure}")
    if failures:
        print(f"SCAN FAIL: {summary['module']}, {len(failures)} problems")
        return 1
    print(f"SCAN PASS: {summary['module']}")
    return 0


def measure(inputs, outputs, expected):
    # Finds the delay at which scan_out repeats scan_in, true or inverted, over every cycle after the
    # chain has filled. The expected delay is tried first, and the search only names the fault.
    total = len(inputs)
    window = 64
    if total < window * 2:
        return None, None, None
    flipped = {"0": "1", "1": "0"}

    def differences(delay, inverted, start):
        cycles = []
        for cycle in range(max(delay, start), total):
            bit = inputs[cycle - delay]
            if inverted:
                bit = flipped.get(bit, "x")
            if outputs[cycle] != bit:
                cycles.append(cycle)
        return cycles

    candidates = []
    if expected is not None and expected < total - window:
        candidates += [(expected, expected % 2 == 1), (expected, expected % 2 == 0)]
    tail = "".join(outputs[total - window:])
    text = "".join(inputs)
    inverse = "".join(flipped.get(bit, "x") for bit in inputs)
    for inverted, source in ((False, text), (True, inverse)):
        position = source.find(tail)
        while position != -1:
            candidates.append((total - window - position, inverted))
            position = source.find(tail, position + 1)
    for delay, inverted in candidates:
        if not differences(delay, inverted, total - window):
            return delay, inverted, differences(delay, inverted, 0)
    return None, None, None


def verdict(inputs, outputs, expected):
    if not inputs:
        return None, None, "not simulated"
    delay, inverted, wrong = measure(inputs, outputs, expected)
    if delay is None:
        if expected is None or expected >= len(inputs):
            return None, None, "pattern never reaches scan_out"
        flipped = {"0": "1", "1": "0"}
        compared = range(expected, len(inputs))
        differ = sum(1 for cycle in compared
                     if outputs[cycle] != (flipped.get(inputs[cycle - expected], "x") if expected % 2 else inputs[cycle - expected]))
        return None, None, f"pattern lost, {differ} of {len(compared)} bits differ at a delay of {expected}"
    if expected is not None and delay != expected:
        return delay, inverted, f"length {delay}, expected {expected}"
    if inverted != (delay % 2 == 1):
        return delay, inverted, f"polarity wrong for {delay} flops"
    if wrong:
        return delay, inverted, f"{len(wrong)} bits differ, the first in cycle {wrong[0]}"
    if expected is None:
        return delay, inverted, "pattern seen, chain not traced"
    return delay, inverted, "pass"


def command_fault(arguments):
    # Edits one chain link of a netlist in place of a bad layout, for the script's own test.
    text = Path(arguments.netlist).read_text()
    modules = Parser(tokenize(text)).modules()
    module = modules[arguments.top]
    library = read_models(arguments.models)
    level = Level(module, library)
    order = []
    net = level.find(f"scan_in[{arguments.chain}]")
    while True:
        sinks = chain_step(level, net, {})
        if len(sinks) != 1 or sinks[0][0] == "port":
            break
        order.append(sinks[0][0])
        net = level.pins[sinks[0][0]][1]["QN"]
    if len(order) < 8:
        print(f"chain {arguments.chain} of {arguments.top} is too short to edit")
        return 1
    middle = order[len(order) // 2]

    def pin_pattern(instance, pin):
        escaped = re.escape(instance)
        return re.compile(r"(?<=\s)(\\?" + escaped + r"\s*\((?:[^;]*?)\." + pin + r"\()([^)]*)(\))", re.S)

    if arguments.kind == "cut":
        pattern = pin_pattern(middle, "SI")
        text, count = pattern.subn(r"\g<1>1'b0\g<3>", text, count=1)
        detail = f"SI of {middle} tied low"
    elif arguments.kind == "skip":
        before = order[len(order) // 2 - 1]
        after = order[len(order) // 2 + 1]
        driver = pin_pattern(before, "QN").search(text).group(2)
        text, count = pin_pattern(after, "SI").subn(r"\g<1>" + driver.replace("\\", "\\\\") + r"\g<3>", text, count=1)
        text, _ = pin_pattern(middle, "SI").subn(r"\g<1>1'b0\g<3>", text, count=1)
        detail = f"{middle} left out of the chain"
    elif arguments.kind == "invert":
        pattern = pin_pattern(middle, "SI")
        original = pattern.search(text).group(2)
        text, count = pattern.subn(r"\g<1>scan_fault_inverted\g<3>", text, count=1)
        cell = "INVx1_ASAP7_75t_R"
        header = re.search(r"\bmodule\s+" + re.escape(arguments.top) + r"\b[^;]*;", text).end()
        text = text[:header] + "\n wire scan_fault_inverted;" + text[header:]
        text = text.replace("endmodule",
                            f" {cell} scan_fault_inverter (.A({original}),\n"
                            f"    .Y(scan_fault_inverted));\nendmodule", 1)
        detail = f"inverter added before {middle}"
    elif arguments.kind == "memory":
        memory = next(name for name, (cell, _) in level.pins.items() if MEMORY.match(cell))
        text, count = pin_pattern(memory, "ce_in").subn(r"\g<1>1'b1\g<3>", text, count=1)
        detail = f"ce_in of {memory} tied high"
    else:
        pattern = pin_pattern(middle, "SE")
        text, count = pattern.subn(r"\g<1>1'b0\g<3>", text, count=1)
        detail = f"SE of {middle} tied low"
    if count != 1:
        print(f"could not edit {middle}")
        return 1
    Path(arguments.output).write_text(text)
    print(f"chain {arguments.chain}: {detail} ({len(order)} flops)")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    prepare = commands.add_parser("prepare")
    prepare.add_argument("--top", required=True)
    prepare.add_argument("--out", required=True)
    prepare.add_argument("--models", nargs="+", required=True)
    prepare.add_argument("--netlists", nargs="+", required=True)
    check = commands.add_parser("check")
    check.add_argument("--out", required=True)
    fault = commands.add_parser("fault")
    fault.add_argument("--top", required=True)
    fault.add_argument("--models", nargs="+", required=True)
    fault.add_argument("--kind", choices=("cut", "skip", "invert", "enable", "memory"), required=True)
    fault.add_argument("--chain", type=int, required=True)
    fault.add_argument("--netlist", required=True)
    fault.add_argument("--output", required=True)
    arguments = parser.parse_args()
    handler = {"prepare": command_prepare, "check": command_check, "fault": command_fault}[arguments.command]
    sys.exit(handler(arguments))


if __name__ == "__main__":
    main()
