#!/usr/bin/env python3
import argparse
import random
import sys
from collections import Counter
from pathlib import Path

import bfc_model
from bfc_model import HASH, KEY_W, PKG, SEED_RESET0, SEED_RESET1, SPILL_N, Classifier

OP = {name: PKG["OP_" + name] for name in ("SEED", "ADD", "INSERT", "DELETE", "REBUILD", "READ")}
OP["CLEAR_COUNTERS"] = bfc_model.OP_CLEAR_COUNTERS
ST = {name: value for name, value in ((key[3:], PKG[key]) for key in PKG if key.startswith("ST_"))}
SEARCH_LIMIT = 400_000


# KEYS

def flow_key(source, destination, source_port, destination_port, protocol, zone):
    return (source << 88 | destination << 56 | source_port << 40
            | destination_port << 24 | protocol << 16 | zone)


def product_keys():
    return [flow_key(0x0A141E00 | host, 0xC0A80A01, 0xC000, 443, protocol, zone)
            for zone in (1, 2) for protocol in (6, 17) for host in range(256)]


def random_keys(rng, count, exclude=()):
    seen = set(exclude)
    keys = []
    while len(keys) < count:
        key = rng.getrandbits(KEY_W)
        if key not in seen:
            seen.add(key)
            keys.append(key)
    return keys


def find_key(rng, accept):
    for _ in range(SEARCH_LIMIT):
        key = rng.getrandbits(KEY_W)
        if accept(key):
            return key
    raise RuntimeError("no key found within the search limit")


# SCENARIO RECORDER

class Scenario:
    def __init__(self, name, revision="A0"):
        self.name = name
        self.revision = revision
        self.model = Classifier(revision)
        self.lines = []
        self.pipe = 0

    def command(self, name, index=0, key=0, expect=None):
        op = OP[name]
        response = self.model.command(op, index, key)
        if expect is not None and response.status != ST[expect]:
            raise AssertionError(f"{self.name}: {name} {index} answered {response.status:02x}, wanted {expect}")
        self.lines.append(bfc_model.format_command(op, index, key, response))
        return response

    def lookup(self, key, expect_hit=None):
        result = self.model.lookup(key, self.pipe)
        if result != self.model.lookup_tables(key):
            raise AssertionError(f"{self.name}: table lookup disagrees for {key:030x}")
        if expect_hit is not None and result.hit != expect_hit:
            raise AssertionError(f"{self.name}: lookup of {key:030x} gave hit {result.hit}")
        self.lines.append(bfc_model.format_lookup(self.pipe, key, result))
        self.pipe = (self.pipe + 1) % 4
        return result

    def slots(self, key):
        return HASH.fields(key, self.model.active_seed)[0]

    def used_slots(self, key):
        return [self.model.degree[table][slot] > 0 for table, slot in enumerate(self.slots(key))]

    def installed_keys(self):
        return {index: rule.key for index, rule in self.model.rules.items() if rule.state != "staged"}

    def statuses(self):
        names = {value: name for name, value in ST.items()}
        return Counter(names[int(line.split(" ")[4], 16)] for line in self.lines if line[0] == "1")


# HASH VECTORS

def hash_vectors():
    rng = random.Random(0x5EED0001)
    all_ones = (1 << KEY_W) - 1
    products = product_keys()
    pairs = []

    for seed in (0, SEED_RESET0, SEED_RESET1):
        pairs.append((0, seed))
        pairs.append((all_ones, seed))
    for bit in (0, 1, 3, 4, 36, 37, 83, 84, 118, 119):
        pairs.append((1 << bit, SEED_RESET0 if bit % 2 else SEED_RESET1))
    for bit in (7, 63, 100):
        pairs.append((1 << bit, rng.getrandbits(KEY_W)))
    for index in (0, 1, 255, 256, 511, 512, 768, 1023):
        pairs.append((products[index], SEED_RESET1))
    for index in (2, 300, 700, 1000):
        pairs.append((products[index], SEED_RESET0))
    pairs.append((SEED_RESET0, SEED_RESET0))
    pairs.append((rng.getrandbits(KEY_W), 0))
    while len(pairs) < 64:
        seed = rng.choice((SEED_RESET0, SEED_RESET1, rng.getrandbits(KEY_W)))
        pairs.append((rng.getrandbits(KEY_W), seed))

    return [bfc_model.format_hash_vector(key, seed) for key, seed in pairs]


# SCENARIOS

def workload():
    scenario = Scenario("workload")
    rng = random.Random(0x5EED0002)
    keys = random_keys(rng, 1024)
    scenario.command("SEED", key=rng.getrandbits(KEY_W), expect="ACK")
    for index, key in enumerate(keys):
        scenario.command("ADD", index, key, expect="ACK")
    scenario.command("REBUILD", expect="DONE")

    deleted = rng.sample(range(1024), 24)
    for index in deleted:
        scenario.command("DELETE", index, expect="ACK")
    fresh = random_keys(rng, 24, exclude=keys)
    outcomes = {}
    for index, key in zip(deleted, fresh):
        outcomes[index] = scenario.command("INSERT", index, key).status

    spilled = [index for index in deleted if outcomes[index] == ST["ACK_SPILL"]]
    repeated = spilled[0]
    scenario.command("DELETE", repeated, expect="ACK")
    scenario.command("DELETE", repeated, expect="ACK")

    kept = [index for index in range(1024) if index not in deleted]
    for index in rng.sample(kept, 40):
        scenario.lookup(keys[index], expect_hit=1)
    for index, key in zip(deleted, fresh):
        installed = outcomes[index] in (ST["ACK_TABLE"], ST["ACK_SPILL"]) and index != repeated
        scenario.lookup(key, expect_hit=int(installed))
    for index in deleted:
        scenario.lookup(keys[index], expect_hit=0)
    for key in random_keys(rng, 8, exclude=keys + fresh):
        scenario.lookup(key, expect_hit=0)
    return scenario


def product():
    scenario = Scenario("product")
    rng = random.Random(0x5EED0003)
    keys = product_keys()
    for index, key in enumerate(keys):
        scenario.command("ADD", index, key, expect="ACK")
    scenario.command("REBUILD", expect="DONE")

    for index in sorted(rng.sample(range(1024), 32)):
        scenario.lookup(keys[index], expect_hit=1)
    scenario.lookup(flow_key(0x0A141F00, 0xC0A80A01, 0xC000, 443, 6, 1), expect_hit=0)
    scenario.lookup(flow_key(0x0A141E05, 0xC0A80A01, 0xC000, 443, 1, 1), expect_hit=0)
    scenario.lookup(flow_key(0x0A141E05, 0xC0A80A01, 0xC000, 443, 6, 3), expect_hit=0)
    return scenario


def dr1():
    scenario = Scenario("dr1")
    rng = random.Random(0x5EED0004)
    keys = random_keys(rng, 1024)
    for index, key in enumerate(keys):
        scenario.command("ADD", index, key, expect="ACK")
    scenario.command("REBUILD", expect="DONE")

    deleted = sorted(rng.sample(range(1024), 64))
    for index in deleted:
        scenario.command("DELETE", index, expect="ACK")

    fresh = random_keys(rng, len(deleted), exclude=keys)
    refused = None
    for index, key in zip(deleted, fresh):
        if scenario.command("INSERT", index, key).status == ST["FULL"]:
            refused = key
            break
    if refused is None:
        raise AssertionError("dr1: spill never filled")

    for index, key in sorted(scenario.installed_keys().items()):
        scenario.lookup(key, expect_hit=1)
    scenario.lookup(refused, expect_hit=0)
    for index in deleted[:16]:
        scenario.lookup(keys[index], expect_hit=0)
    return scenario


def duplicate():
    scenario = Scenario("duplicate")
    rng = random.Random(0x5EED0005)
    keys = random_keys(rng, 18)
    for index in range(16):
        scenario.command("ADD", index, keys[index], expect="ACK")
    scenario.command("REBUILD", expect="DONE")

    # Installed duplicates and busy indices
    scenario.command("INSERT", 20, keys[3], expect="DUPLICATE")
    scenario.command("ADD", 21, keys[5], expect="DUPLICATE")
    scenario.command("INSERT", 7, keys[16], expect="IN_USE")
    scenario.command("ADD", 7, keys[3], expect="IN_USE")

    # Two staged rules with one key
    staged_key = keys[16]
    scenario.command("ADD", 30, staged_key, expect="ACK")
    scenario.command("ADD", 31, staged_key, expect="ACK")
    scenario.command("READ", 8)
    scenario.command("REBUILD", expect="DUPLICATE")
    scenario.command("READ", 8)
    for index in range(16):
        scenario.lookup(keys[index], expect_hit=1)
    scenario.lookup(staged_key, expect_hit=0)
    scenario.command("DELETE", 31, expect="ACK")
    scenario.command("REBUILD", expect="DONE")
    scenario.command("READ", 8)
    scenario.lookup(staged_key, expect_hit=1)
    for index in range(16):
        scenario.lookup(keys[index], expect_hit=1)

    # A staged rule and an installed rule with one key
    shared_key = keys[17]
    scenario.command("ADD", 60, shared_key, expect="ACK")
    scenario.command("INSERT", 50, shared_key, expect="ACK_TABLE")
    scenario.lookup(shared_key, expect_hit=1)
    scenario.command("REBUILD", expect="DUPLICATE")
    scenario.lookup(shared_key, expect_hit=1)
    scenario.command("DELETE", 50, expect="ACK")
    scenario.lookup(shared_key, expect_hit=0)
    scenario.command("REBUILD", expect="DONE")
    scenario.lookup(shared_key, expect_hit=1)
    scenario.lookup(staged_key, expect_hit=1)
    for index in range(16):
        scenario.lookup(keys[index], expect_hit=1)
    return scenario


def delete_repeat():
    scenario = Scenario("delete_repeat")
    rng = random.Random(0x5EED0006)

    # Rules A and B share a table-0 slot under the seed that becomes active
    seen = {}
    key_a = key_b = None
    for _ in range(SEARCH_LIMIT):
        key = rng.getrandbits(KEY_W)
        slot = HASH.fields(key, SEED_RESET1)[0][0]
        if slot in seen:
            key_a, key_b = seen[slot], key
            break
        seen[slot] = key
    shared = HASH.fields(key_a, SEED_RESET1)[0][0]

    others = random_keys(rng, 6, exclude=(key_a, key_b))
    scenario.command("ADD", 1, key_a, expect="ACK")
    scenario.command("ADD", 2, key_b, expect="ACK")
    for index, key in enumerate(others, 8):
        scenario.command("ADD", index, key, expect="ACK")
    scenario.command("REBUILD", expect="DONE")
    if scenario.model.degree[0][shared] != 2:
        raise AssertionError("delete_repeat: shared slot lost")

    scenario.command("DELETE", 1, expect="ACK")
    scenario.command("DELETE", 1, expect="ACK")
    key_c = find_key(rng, lambda key: scenario.slots(key)[0] == shared)
    scenario.command("INSERT", 3, key_c, expect="ACK_TABLE")
    scenario.lookup(key_b, expect_hit=1)
    scenario.lookup(key_c, expect_hit=1)
    scenario.lookup(key_a, expect_hit=0)
    for key in others:
        scenario.lookup(key, expect_hit=1)

    scenario.command("DELETE", 2, expect="ACK")
    scenario.command("DELETE", 2, expect="ACK")
    scenario.lookup(key_b, expect_hit=0)
    scenario.lookup(key_c, expect_hit=1)
    return scenario


def peel_fail():
    scenario = Scenario("peel_fail")
    rng = random.Random(0x5EED0007)
    keys = random_keys(rng, 32)
    for index, key in enumerate(keys):
        scenario.command("ADD", index, key, expect="ACK")
    scenario.command("REBUILD", expect="DONE")

    # Two keys with the same three slots under the next rebuild's seed
    seen = {}
    pair = None
    for _ in range(SEARCH_LIMIT):
        key = rng.getrandbits(KEY_W)
        slots = HASH.fields(key, scenario.model.inactive_seed)[0]
        if slots in seen and seen[slots] != key:
            pair = (seen[slots], key)
            break
        seen[slots] = key
    if pair is None:
        raise AssertionError("peel_fail: no colliding pair")
    scenario.command("ADD", 40, pair[0], expect="ACK")
    scenario.command("ADD", 41, pair[1], expect="ACK")
    scenario.command("REBUILD", expect="PEEL_FAIL")
    scenario.command("READ", 8)
    for key in keys:
        scenario.lookup(key, expect_hit=1)
    scenario.lookup(pair[0], expect_hit=0)
    scenario.lookup(pair[1], expect_hit=0)

    # Inserts after the failure depend on the restored degrees
    key_d = find_key(rng, lambda key: all(scenario.used_slots(key)))
    scenario.command("INSERT", 50, key_d, expect="ACK_SPILL")
    key_e = find_key(rng, lambda key: scenario.used_slots(key)[:2] == [True, False])
    scenario.command("INSERT", 51, key_e, expect="ACK_TABLE")
    for key in keys + [key_d, key_e]:
        scenario.lookup(key, expect_hit=1)

    scenario.command("DELETE", 41, expect="ACK")
    scenario.command("REBUILD", expect="DONE")
    scenario.command("READ", 8)
    for key in keys + [pair[0], key_d, key_e]:
        scenario.lookup(key, expect_hit=1)
    scenario.lookup(pair[1], expect_hit=0)
    return scenario


def spill():
    scenario = Scenario("spill")
    rng = random.Random(0x5EED0008)
    keys = random_keys(rng, 64)
    for index, key in enumerate(keys):
        scenario.command("ADD", index, key, expect="ACK")
    scenario.command("REBUILD", expect="DONE")

    def blocked(key):
        return all(scenario.used_slots(key))

    spilled = {}
    for index in range(100, 100 + SPILL_N):
        spilled[index] = find_key(rng, blocked)
        scenario.command("INSERT", index, spilled[index], expect="ACK_SPILL")
    scenario.command("READ", 8)
    refused = find_key(rng, blocked)
    scenario.command("INSERT", 200, refused, expect="FULL")
    open_key = find_key(rng, lambda key: not all(scenario.used_slots(key)))
    scenario.command("INSERT", 201, open_key, expect="ACK_TABLE")
    scenario.command("INSERT", 202, spilled[100], expect="DUPLICATE")

    for key in spilled.values():
        scenario.lookup(key, expect_hit=1)
    scenario.lookup(open_key, expect_hit=1)
    scenario.lookup(refused, expect_hit=0)
    for key in keys[:8]:
        scenario.lookup(key, expect_hit=1)

    scenario.command("DELETE", 105, expect="ACK")
    scenario.command("READ", 8)
    scenario.lookup(spilled[105], expect_hit=0)
    scenario.command("DELETE", 105, expect="ACK")
    scenario.command("READ", 8)
    del spilled[105]
    spilled[203] = find_key(rng, blocked)
    scenario.command("INSERT", 203, spilled[203], expect="ACK_SPILL")
    scenario.command("READ", 8)
    for key in spilled.values():
        scenario.lookup(key, expect_hit=1)

    # A rebuild moves every spill rule into the tables
    scenario.command("REBUILD", expect="DONE")
    scenario.command("READ", 8)
    for key in list(spilled.values()) + [open_key]:
        scenario.lookup(key, expect_hit=1)
    late = find_key(rng, blocked)
    scenario.command("INSERT", 204, late, expect="ACK_SPILL")
    scenario.command("READ", 8)
    scenario.lookup(late, expect_hit=1)
    scenario.lookup(spilled[100], expect_hit=1)
    return scenario


def staged_duplicate():
    scenario = Scenario("staged_duplicate")
    rng = random.Random(0x5EED000A)
    for _ in range(2):
        scenario.command("SEED", key=rng.getrandbits(KEY_W), expect="ACK")
        scenario.command("REBUILD", expect="DONE")

    # The all-zero tables decode a key whose check is 0 to rule 0, which holds it staged
    zero_check = find_key(rng, lambda key: HASH.fields(key, scenario.model.active_seed)[1] == 0)
    scenario.command("ADD", 0, zero_check, expect="ACK")
    scenario.command("INSERT", 9, zero_check, expect="ACK_TABLE")
    scenario.lookup(zero_check, expect_hit=1)
    scenario.command("REBUILD", expect="DUPLICATE")
    scenario.command("DELETE", 0, expect="ACK")

    # The tables still decode a deleted rule's key to its index, where the same key is staged again
    key = find_key(rng, lambda key: not all(scenario.used_slots(key)))
    scenario.command("INSERT", 11, key, expect="ACK_TABLE")
    scenario.command("DELETE", 11, expect="ACK")
    scenario.command("ADD", 11, key, expect="ACK")
    scenario.command("INSERT", 12, key, expect="ACK_TABLE")
    scenario.lookup(key, expect_hit=1)
    scenario.command("REBUILD", expect="DUPLICATE")
    scenario.command("DELETE", 11, expect="ACK")
    scenario.command("REBUILD", expect="DONE")
    scenario.lookup(zero_check, expect_hit=1)
    scenario.lookup(key, expect_hit=1)
    return scenario


# REVISION B1

def clear():
    scenario = Scenario("clear", revision="B1")
    rng = random.Random(0x5EED0009)
    keys = random_keys(rng, 96)
    for index, key in enumerate(keys[:64]):
        scenario.command("ADD", index, key, expect="ACK")
    scenario.command("REBUILD", expect="DONE")

    # In-place and spill rules, so that the rule set kept by the clear holds every kind
    def blocked(key):
        return all(scenario.used_slots(key))

    scenario.command("INSERT", 100, find_key(rng, lambda key: not blocked(key)), expect="ACK_TABLE")
    scenario.command("INSERT", 101, find_key(rng, blocked), expect="ACK_SPILL")
    scenario.command("INSERT", 102, find_key(rng, blocked), expect="ACK_SPILL")

    unknown = keys[64:]
    for key in list(scenario.installed_keys().values()) + unknown[:16]:
        scenario.lookup(key)
    for select in range(8):
        scenario.command("READ", select)
    scenario.command("READ", 8)

    scenario.command("CLEAR_COUNTERS", expect="ACK")
    for select in range(8):
        scenario.command("READ", select)
    scenario.command("READ", 8)

    for key in scenario.installed_keys().values():
        scenario.lookup(key, expect_hit=1)
    for key in unknown[16:]:
        scenario.lookup(key, expect_hit=0)
    for select in range(8):
        scenario.command("READ", select)

    scenario.command("CLEAR_COUNTERS", expect="ACK")
    scenario.command("CLEAR_COUNTERS", expect="ACK")
    scenario.command("READ", 0)
    scenario.command("READ", 7)
    for key in scenario.installed_keys().values():
        scenario.lookup(key, expect_hit=1)
    for select in range(8):
        scenario.command("READ", select)
    return scenario


SCENARIOS = (workload, product, dr1, duplicate, delete_repeat, peel_fail, spill, staged_duplicate)
B1_SCENARIOS = (clear,)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, default=bfc_model.ROOT / "tests" / "cases")
    arguments = parser.parse_args()
    arguments.out.mkdir(parents=True, exist_ok=True)

    vectors = hash_vectors()
    (arguments.out / "hash_vectors.txt").write_text("\n".join(vectors) + "\n")
    print(f"{'hash_vectors.txt':20} {len(vectors):5} vectors")

    total = 0
    for build in SCENARIOS:
        scenario = build()
        (arguments.out / f"{scenario.name}.txt").write_text("\n".join(scenario.lines) + "\n")
        commands = sum(line[0] == "1" for line in scenario.lines)
        total += commands
        statuses = ", ".join(f"{name} {count}" for name, count in sorted(scenario.statuses().items()))
        print(f"{scenario.name + '.txt':20} {commands:5} commands {len(scenario.lines) - commands:5} lookups  {statuses}")
    # Cases of revision B1 go to their own folder, because they fail on A0 and B0.
    (arguments.out / "b1").mkdir(exist_ok=True)
    for build in B1_SCENARIOS:
        scenario = build()
        (arguments.out / "b1" / f"{scenario.name}.txt").write_text("\n".join(scenario.lines) + "\n")
        commands = sum(line[0] == "1" for line in scenario.lines)
        statuses = ", ".join(f"{name} {count}" for name, count in sorted(scenario.statuses().items()))
        print(f"{'b1/' + scenario.name + '.txt':20} {commands:5} commands {len(scenario.lines) - commands:5} lookups  {statuses}")
    print(f"{'total':20} {total:5} commands")
    return 0


if __name__ == "__main__":
    sys.exit(main())
