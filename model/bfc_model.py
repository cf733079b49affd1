#!/usr/bin/env python3
import ast
import re
import sys
from collections import namedtuple
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PACKAGE_FILE = ROOT / "rtl" / "bfc_pkg.sv"


# PACKAGE CONSTANTS

def parse_value(text, known):
    text = text.strip()
    literal = re.fullmatch(r"(\d*)'([hdbo])([0-9a-fA-F_]+)", text)
    if literal:
        return int(literal.group(3).replace("_", ""), {"h": 16, "d": 10, "b": 2, "o": 8}[literal.group(2)])
    return evaluate(ast.parse(text, mode="eval").body, known)


def evaluate(node, known):
    if isinstance(node, ast.Constant) and isinstance(node.value, int):
        return node.value
    if isinstance(node, ast.Name):
        return known[node.id]
    if isinstance(node, ast.BinOp):
        left = evaluate(node.left, known)
        right = evaluate(node.right, known)
        operators = {ast.Add: lambda: left + right, ast.Sub: lambda: left - right,
                     ast.Mult: lambda: left * right, ast.Div: lambda: left // right}
        return operators[type(node.op)]()
    raise ValueError(f"unsupported expression in package: {ast.dump(node)}")


def read_package(path=PACKAGE_FILE):
    text = re.sub(r"//[^\n]*", "", Path(path).read_text())
    pattern = r"localparam\s+(?:int|logic\s*(\[[^\]]*\])?)\s+(\w+)\s*=\s*(.*?);"
    constants = {}
    for packed, name, value in re.findall(pattern, text, re.S):
        value = value.strip()
        if value.startswith("{"):
            items = [parse_value(item, constants) for item in value[1:-1].split(",")]
            width = constants["KEY_W"]
            constants[name] = sum(item << (width * (len(items) - 1 - index)) for index, item in enumerate(items))
        else:
            constants[name] = parse_value(value, constants)

    # Flat vectors in the package, lists here
    constants["SBOX"] = [(constants["SBOX"] >> (4 * entry)) & 15 for entry in range(16)]
    rows = constants["HASH_W"]
    width = constants["KEY_W"]
    constants["HASH_MASK"] = [(constants["HASH_MASK"] >> (width * row)) & ((1 << width) - 1) for row in range(rows)]
    return constants


PKG = read_package()
KEY_W = PKG["KEY_W"]
SLOT_W = PKG["SLOT_W"]
CHECK_W = PKG["CHECK_W"]
RULE_W = PKG["RULE_W"]
SPILL_N = PKG["SPILL_N"]
SEED_RESET0 = PKG["SEED_RESET0"]
SEED_RESET1 = PKG["SEED_RESET1"]

SLOTS = 1 << SLOT_W
RULES = 1 << RULE_W
KEY_MASK = (1 << KEY_W) - 1
DEGREE_MAX = 63                                   # 6-bit degree field of the peel state
STATUS_SELECT = 8
COUNTERS = 8                                      # select s < 4: hits of pipe s, else misses of pipe s - 4
COUNT_MASK = (1 << 48) - 1

# Revision B1 answers CLEAR_COUNTERS and its counters stop at all ones; A0 and B0 wrap and answer ERROR.
REVISIONS = ("A0", "B0", "B1")
OP_CLEAR_COUNTERS = 0x07


# HASH

class Hash:
    def __init__(self, mixed=True):
        sbox = PKG["SBOX"]
        self.mixed = mixed
        self.mix_a = PKG["MIX_A"]
        self.mix_b = PKG["MIX_B"]
        self.byte_sbox = bytes(sbox[value >> 4] << 4 | sbox[value & 15] for value in range(256))
        self.key_bytes = KEY_W // 8

        # Fold one byte at a time through a 256-entry table, which the linear output layer allows.
        masks = PKG["HASH_MASK"]
        self.fold_tables = []
        for position in range(self.key_bytes):
            table = []
            for value in range(256):
                shifted = value << (8 * position)
                word = 0
                for bit, mask in enumerate(masks):
                    word |= ((shifted & mask).bit_count() & 1) << bit
                table.append(word)
            self.fold_tables.append(table)

    def substitute(self, value):
        return int.from_bytes(value.to_bytes(self.key_bytes, "little").translate(self.byte_sbox), "little")

    def rotate(self, value, amount):
        return ((value >> amount) | (value << (KEY_W - amount))) & KEY_MASK

    def word(self, key, seed):
        layer = self.substitute(key ^ seed)
        if self.mixed:
            layer = self.substitute(layer ^ self.rotate(layer, self.mix_a) ^ self.rotate(layer, self.mix_b))
        out = 0
        for table, value in zip(self.fold_tables, layer.to_bytes(self.key_bytes, "little")):
            out ^= table[value]
        return out

    def fields(self, key, seed):
        out = self.word(key, seed)
        slot_mask = SLOTS - 1
        slots = (out & slot_mask, (out >> SLOT_W) & slot_mask, (out >> 2 * SLOT_W) & slot_mask)
        return slots, out >> 3 * SLOT_W


HASH = Hash()


# PEELING

def peel(edges):
    degree = [0] * (3 * SLOTS)
    edge_xor = [0] * (3 * SLOTS)
    for index, slots in enumerate(edges):
        for table, slot in enumerate(slots):
            degree[table * SLOTS + slot] += 1
            edge_xor[table * SLOTS + slot] ^= index

    pending = [vertex for vertex in range(3 * SLOTS) if degree[vertex] == 1]
    order = []
    peeled = [False] * len(edges)
    while pending:
        vertex = pending.pop()
        if degree[vertex] != 1:
            continue
        index = edge_xor[vertex]
        order.append((index, vertex // SLOTS))
        peeled[index] = True
        for table, slot in enumerate(edges[index]):
            other = table * SLOTS + slot
            degree[other] -= 1
            edge_xor[other] ^= index
            if degree[other] == 1:
                pending.append(other)

    unpeeled = [index for index in range(len(edges)) if not peeled[index]]
    return order, unpeeled


# CLASSIFIER

Response = namedtuple("Response", "status data mask")
Lookup = namedtuple("Lookup", "hit spill rule")
Rule = namedtuple("Rule", "key state entry")

STAGED = "staged"
TABLE = "table"
SPILL = "spill"
FULL_MASK = 0xFFFFFFFF


def reply(name, data=0, mask=0):
    return Response(PKG["ST_" + name], data, mask)


class Classifier:
    def __init__(self, revision="A0"):
        if revision not in REVISIONS:
            raise ValueError(f"unknown revision {revision}")
        self.revision = revision
        self.counters = [0] * COUNTERS
        self.epoch = 0
        self.seeds = [SEED_RESET0, SEED_RESET1]
        self.rules = {}
        self.spill = [None] * SPILL_N
        self.degree = [[0] * SLOTS for _ in range(3)]
        self.tables = [[0] * SLOTS for _ in range(3)]
        self.key_table = {}

    @property
    def active_seed(self):
        return self.seeds[self.epoch]

    @property
    def inactive_seed(self):
        return self.seeds[self.epoch ^ 1]

    def installed(self, key):
        for index, rule in self.rules.items():
            if rule.state != STAGED and rule.key == key:
                return index
        return None

    def spill_used(self):
        return sum(entry is not None for entry in self.spill)

    # COMMANDS

    def seed(self, value):
        self.seeds[self.epoch ^ 1] = value
        return reply("ACK")

    def refuse(self, index, key):
        if index in self.rules:
            return reply("IN_USE")
        duplicate = self.installed(key)
        if duplicate is not None:
            return reply("DUPLICATE", duplicate, FULL_MASK)
        return None

    def add(self, index, key):
        refusal = self.refuse(index, key)
        if refusal:
            return refusal
        self.rules[index] = Rule(key, STAGED, None)
        return reply("ACK")

    def insert(self, index, key):
        refusal = self.refuse(index, key)
        if refusal:
            return refusal

        # A slot at degree 63 sends the rule to spill, because its edge would overflow.
        slots, check = HASH.fields(key, self.active_seed)
        degrees = [self.degree[table][slot] for table, slot in enumerate(slots)]
        if 0 in degrees and DEGREE_MAX not in degrees:
            table = degrees.index(0)
            value = check << RULE_W | index
            for other in range(3):
                if other != table:
                    value ^= self.tables[other][slots[other]]
            self.tables[table][slots[table]] = value
            for other, slot in enumerate(slots):
                self.degree[other][slot] += 1
            self.rules[index] = Rule(key, TABLE, None)
            self.key_table[index] = key
            return reply("ACK_TABLE")

        if None not in self.spill:
            return reply("FULL")
        entry = self.spill.index(None)
        self.spill[entry] = index
        self.rules[index] = Rule(key, SPILL, entry)
        self.key_table[index] = key
        return reply("ACK_SPILL")

    def delete(self, index):
        rule = self.rules.pop(index, None)
        if rule is None:
            return reply("ACK")
        if rule.state == TABLE:
            slots, _ = HASH.fields(rule.key, self.active_seed)
            for table, slot in enumerate(slots):
                if self.degree[table][slot] == 0:
                    raise AssertionError(f"degree underflow at table {table} slot {slot}")
                self.degree[table][slot] -= 1
        elif rule.state == SPILL:
            self.spill[rule.entry] = None
        self.key_table.pop(index, None)
        return reply("ACK")

    def rebuild(self):
        indices = sorted(self.rules)
        edges = [HASH.fields(self.rules[index].key, self.inactive_seed) for index in indices]
        degree = [[0] * SLOTS for _ in range(3)]
        for slots, _ in edges:
            for table, slot in enumerate(slots):
                degree[table][slot] += 1
        if any(value > DEGREE_MAX for row in degree for value in row):
            return reply("PEEL_FAIL")

        order, unpeeled = peel([slots for slots, _ in edges])
        if unpeeled:
            first_seen = {}
            for position in unpeeled:
                key = self.rules[indices[position]].key
                if key in first_seen:
                    rule_a = indices[first_seen[key]]
                    rule_b = indices[position]
                    return reply("DUPLICATE", rule_b << 16 | rule_a, FULL_MASK)
                first_seen[key] = position
            return reply("PEEL_FAIL")

        # Assign in reverse peel order, starting from the shadows of the active epoch.
        tables = [list(row) for row in self.tables]
        for position, table in reversed(order):
            slots, check = edges[position]
            value = check << RULE_W | indices[position]
            for other in range(3):
                if other != table:
                    value ^= tables[other][slots[other]]
            tables[table][slots[table]] = value

        self.tables = tables
        self.degree = degree
        self.epoch ^= 1
        self.spill = [None] * SPILL_N
        for index in indices:
            self.rules[index] = Rule(self.rules[index].key, TABLE, None)
            self.key_table[index] = self.rules[index].key
        return reply("DONE")

    def read(self, select):
        # The response's first data word holds bits 31:0 of a counter.
        if select < COUNTERS:
            return reply("DATA", self.counters[select] & FULL_MASK, FULL_MASK)
        if select != STATUS_SELECT:
            raise ValueError(f"READ select {select} is not modelled")
        busy = 0
        return reply("DATA", busy << 8 | self.epoch << 7 | self.spill_used(), FULL_MASK)

    def clear_counters(self):
        if self.revision != "B1":
            return reply("ERROR")
        self.counters = [0] * COUNTERS
        return reply("ACK")

    def count(self, pipe, hit):
        select = pipe if hit else pipe + 4
        if self.revision == "B1":
            self.counters[select] = min(self.counters[select] + 1, COUNT_MASK)
        else:
            self.counters[select] = (self.counters[select] + 1) & COUNT_MASK

    def command(self, op, index=0, key=0):
        if op == PKG["OP_SEED"]:
            return self.seed(key)
        if op == PKG["OP_ADD"]:
            return self.add(index, key)
        if op == PKG["OP_INSERT"]:
            return self.insert(index, key)
        if op == PKG["OP_DELETE"]:
            return self.delete(index)
        if op == PKG["OP_REBUILD"]:
            return self.rebuild()
        if op == PKG["OP_READ"]:
            return self.read(index)
        if op == OP_CLEAR_COUNTERS:
            return self.clear_counters()
        return reply("ERROR")

    # LOOKUP

    def lookup(self, key, pipe=None):
        result = Lookup(0, 0, 0)
        for index, rule in self.rules.items():
            if rule.state != STAGED and rule.key == key:
                result = Lookup(1, int(rule.state == SPILL), index)
                break
        if pipe is not None:
            self.count(pipe, result.hit)
        return result

    def lookup_tables(self, key):
        slots, check = HASH.fields(key, self.active_seed)
        value = 0
        for table, slot in enumerate(slots):
            value ^= self.tables[table][slot]
        index = value & (RULES - 1)
        table_hit = value >> RULE_W == check and self.key_table.get(index) == key

        for entry in self.spill:
            if entry is not None and self.rules[entry].key == key:
                return Lookup(1, 1, entry)
        if table_hit:
            return Lookup(1, 0, index)
        return Lookup(0, 0, 0)


# CASE FILES

def format_hash_vector(key, seed):
    return f"1 0 0 {key:030x} {seed:030x} {HASH.word(key, seed):09x} 0"


def format_command(op, index, key, response):
    return (f"1 {op:02x} {index:03x} {key:030x} "
            f"{response.status:02x} {response.data:08x} {response.mask:08x}")


def format_lookup(pipe, key, result):
    return f"2 {pipe:x} 000 {key:030x} {result.hit << 1 | result.spill:02x} {result.rule:08x} 00000000"


FIELD_WIDTHS = {
    "1": (1, 2, 3, 30, 2, 8, 8),
    "2": (1, 1, 3, 30, 2, 8, 8),
}


def split_line(line):
    fields = line.split(" ")
    if len(fields) != 7 or not all(re.fullmatch(r"[0-9a-f]+", field) for field in fields):
        raise ValueError(f"not seven hexadecimal fields: {line!r}")
    return fields


def check_hash_vectors(lines):
    errors = []
    for number, line in enumerate(lines, 1):
        fields = split_line(line)
        if [len(field) for field in fields] != [1, 1, 1, 30, 30, 9, 1]:
            errors.append(f"line {number}: field widths")
            continue
        key = int(fields[3], 16)
        seed = int(fields[4], 16)
        expected = HASH.word(key, seed)
        if int(fields[5], 16) != expected:
            errors.append(f"line {number}: hash {fields[5]}, model {expected:09x}")
    return errors


def check_scenario(lines, revision="A0"):
    model = Classifier(revision)
    errors = []
    for number, line in enumerate(lines, 1):
        fields = split_line(line)
        widths = FIELD_WIDTHS.get(fields[0])
        if widths is None or tuple(len(field) for field in fields) != widths:
            errors.append(f"line {number}: layout")
            continue
        values = [int(field, 16) for field in fields]
        if values[0] == 1:
            response = model.command(values[1], values[2], values[3])
            mask = values[6]
            if (response.status != values[4] or mask != response.mask
                    or (response.data ^ values[5]) & mask):
                errors.append(f"line {number}: expected {values[4]:02x} {values[5]:08x}, "
                              f"model {response.status:02x} {response.data:08x} {response.mask:08x}")
        else:
            result = model.lookup(values[3], values[1])
            if (result.hit << 1 | result.spill, result.rule) != (values[4], values[5]) or values[6]:
                errors.append(f"line {number}: expected {values[4]:02x} {values[5]:08x}, "
                              f"model {result.hit << 1 | result.spill:02x} {result.rule:08x}")
    return errors


def main(arguments):
    revision = "A0"
    if arguments[:1] == ["--revision"]:
        revision = arguments[1]
        arguments = arguments[2:]
    failed = False
    for path in arguments:
        lines = Path(path).read_text().splitlines()
        if Path(path).name == "hash_vectors.txt":
            errors = check_hash_vectors(lines)
        else:
            errors = check_scenario(lines, revision)
        print(f"{path}: {len(lines)} lines, {len(errors)} mismatches")
        for error in errors[:10]:
            print(f"  {error}")
        failed = failed or bool(errors)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
