import random
import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import bfc_model
import gen_cases
import gen_hash_masks
from bfc_model import (HASH, KEY_W, PKG, SEED_RESET0, SEED_RESET1, SLOTS, SPILL_N, Classifier,
                       Hash, check_hash_vectors, check_scenario, peel)

CASES = bfc_model.ROOT / "tests" / "cases"
ST = gen_cases.ST
OP = gen_cases.OP


def contract_hash(key, seed, mixed=True):
    sbox = PKG["SBOX"]

    def substitute(bits):
        out = []
        for nibble in range(KEY_W // 4):
            value = sum(bits[4 * nibble + bit] << bit for bit in range(4))
            out += [(sbox[value] >> bit) & 1 for bit in range(4)]
        return out

    x = key ^ seed
    layer = substitute([(x >> bit) & 1 for bit in range(KEY_W)])
    if mixed:
        spread = [layer[i] ^ layer[(i + PKG["MIX_A"]) % KEY_W] ^ layer[(i + PKG["MIX_B"]) % KEY_W]
                  for i in range(KEY_W)]
        layer = substitute(spread)
    out = 0
    for row, mask in enumerate(PKG["HASH_MASK"]):
        parity = 0
        for bit in range(KEY_W):
            if (mask >> bit) & 1:
                parity ^= layer[bit]
        out |= parity << row
    return out


def keys_on_slot(rng, seed, table, slot, count):
    keys = []
    while len(keys) < count:
        key = rng.getrandbits(KEY_W)
        if HASH.fields(key, seed)[0][table] == slot:
            keys.append(key)
    return keys


class PackageTest(unittest.TestCase):
    def test_masks_match_generator(self):
        self.assertEqual(PKG["HASH_MASK"], gen_hash_masks.masks())

    def test_sbox_is_permutation(self):
        self.assertEqual(sorted(PKG["SBOX"]), list(range(16)))
        self.assertEqual(PKG["SBOX"][0], 0xC)

    def test_widths(self):
        self.assertEqual(PKG["HASH_W"], 33)
        self.assertEqual(len(PKG["HASH_MASK"]), PKG["HASH_W"])
        self.assertTrue(8 <= SPILL_N <= 20)


class HashTest(unittest.TestCase):
    def test_matches_bit_level_definition(self):
        rng = random.Random(11)
        pairs = [(0, 0), ((1 << KEY_W) - 1, 0), (1, SEED_RESET0), (1 << 119, SEED_RESET1)]
        pairs += [(rng.getrandbits(KEY_W), rng.getrandbits(KEY_W)) for _ in range(200)]
        for key, seed in pairs:
            self.assertEqual(HASH.word(key, seed), contract_hash(key, seed), f"{key:030x}")

    def test_unmixed_variant(self):
        unmixed = Hash(mixed=False)
        rng = random.Random(12)
        for _ in range(50):
            key, seed = rng.getrandbits(KEY_W), rng.getrandbits(KEY_W)
            self.assertEqual(unmixed.word(key, seed), contract_hash(key, seed, mixed=False))

    def test_field_split(self):
        word = HASH.word(0x1234, SEED_RESET0)
        slots, check = HASH.fields(0x1234, SEED_RESET0)
        self.assertEqual(word, check << 27 | slots[2] << 18 | slots[1] << 9 | slots[0])


class HashVectorFileTest(unittest.TestCase):
    def setUp(self):
        self.lines = (CASES / "hash_vectors.txt").read_text().splitlines()

    def test_file_is_current(self):
        self.assertEqual(self.lines, gen_cases.hash_vectors())

    def test_vectors_match_model(self):
        self.assertEqual(len(self.lines), 64)
        self.assertEqual(check_hash_vectors(self.lines), [])

    def test_corrupted_vector_is_caught(self):
        fields = self.lines[10].split(" ")
        fields[5] = f"{int(fields[5], 16) ^ (1 << 20):09x}"
        corrupted = list(self.lines)
        corrupted[10] = " ".join(fields)
        self.assertEqual(len(check_hash_vectors(corrupted)), 1)

    def test_bad_layout_is_rejected(self):
        with self.assertRaises(ValueError):
            check_hash_vectors([self.lines[0] + " 0"])


class ScenarioFileTest(unittest.TestCase):
    def test_files_are_current_and_replay(self):
        for build in gen_cases.SCENARIOS:
            scenario = build()
            with self.subTest(scenario=scenario.name):
                lines = (CASES / f"{scenario.name}.txt").read_text().splitlines()
                self.assertEqual(lines, scenario.lines)
                self.assertEqual(check_scenario(lines), [])

    def test_wrong_status_is_caught(self):
        lines = (CASES / "peel_fail.txt").read_text().splitlines()
        position = next(i for i, line in enumerate(lines) if line.split(" ")[4] == f"{ST['PEEL_FAIL']:02x}")
        lines[position] = lines[position].replace(f" {ST['PEEL_FAIL']:02x} ", f" {ST['DONE']:02x} ")
        self.assertTrue(check_scenario(lines))

    def test_wrong_lookup_is_caught(self):
        lines = (CASES / "spill.txt").read_text().splitlines()
        position = next(i for i, line in enumerate(lines) if line.startswith("2 ") and line.split(" ")[4] == "03")
        fields = lines[position].split(" ")
        fields[4] = "02"
        lines[position] = " ".join(fields)
        self.assertEqual(len(check_scenario(lines)), 1)

    def test_command_budget(self):
        total = 0
        for path in CASES.glob("*.txt"):
            if path.name != "hash_vectors.txt":
                total += sum(line.startswith("1 ") for line in path.read_text().splitlines())
        self.assertLess(total, 3500)


class CommandTest(unittest.TestCase):
    def setUp(self):
        self.model = Classifier()
        self.rng = random.Random(21)

    def test_reset_state(self):
        self.assertEqual(self.model.lookup(0), (0, 0, 0))
        self.assertEqual(self.model.read(8), (ST["DATA"], 0, 0xFFFFFFFF))
        self.assertEqual(self.model.seeds, [SEED_RESET0, SEED_RESET1])

    def test_seed_sets_inactive_epoch(self):
        self.model.seed(5)
        self.assertEqual(self.model.seeds, [SEED_RESET0, 5])
        self.model.rebuild()
        self.model.seed(6)
        self.assertEqual(self.model.seeds, [6, 5])

    def test_staged_rule_misses_until_rebuild(self):
        self.model.add(4, 0xABC)
        self.assertEqual(self.model.lookup(0xABC).hit, 0)
        self.assertEqual(self.model.rebuild().status, ST["DONE"])
        self.assertEqual(self.model.lookup(0xABC), (1, 0, 4))
        self.assertEqual(self.model.epoch, 1)
        self.assertEqual(self.model.lookup_tables(0xABC), (1, 0, 4))

    def test_in_use_before_duplicate(self):
        self.model.add(1, 0x10)
        self.model.rebuild()
        self.model.add(2, 0x20)
        self.assertEqual(self.model.add(2, 0x30).status, ST["IN_USE"])
        self.assertEqual(self.model.insert(1, 0x30).status, ST["IN_USE"])
        self.assertEqual(self.model.insert(2, 0x10).status, ST["IN_USE"])
        self.assertEqual(self.model.insert(3, 0x10), (ST["DUPLICATE"], 1, 0xFFFFFFFF))
        self.assertEqual(self.model.add(3, 0x20).status, ST["ACK"])

    def test_rebuild_reports_duplicate_pair_low_index_first(self):
        self.model.add(9, 0x77)
        self.model.insert(5, 0x77)
        for index in range(20, 40):
            self.model.add(index, self.rng.getrandbits(KEY_W))
        self.assertEqual(self.model.rebuild(), (ST["DUPLICATE"], 9 << 16 | 5, 0xFFFFFFFF))
        self.assertEqual(self.model.epoch, 0)

    def test_peel_fail_leaves_state(self):
        seen = {}
        while True:
            key = self.rng.getrandbits(KEY_W)
            slots = HASH.fields(key, SEED_RESET1)[0]
            if slots in seen:
                break
            seen[slots] = key
        self.model.add(1, seen[slots])
        self.model.add(2, key)
        self.assertEqual(self.model.rebuild().status, ST["PEEL_FAIL"])
        self.assertEqual(self.model.epoch, 0)
        self.assertEqual(self.model.degree, [[0] * SLOTS for _ in range(3)])
        self.model.delete(2)
        self.assertEqual(self.model.rebuild().status, ST["DONE"])

    def test_degree_overflow_fails_rebuild(self):
        keys = keys_on_slot(self.rng, SEED_RESET1, 0, 17, 64)
        for index, key in enumerate(keys):
            self.model.add(index, key)
        self.assertEqual(self.model.rebuild().status, ST["PEEL_FAIL"])
        self.model.delete(63)
        self.assertEqual(self.model.rebuild().status, ST["DONE"])

    def test_repeated_delete_changes_nothing(self):
        key_a, key_b = keys_on_slot(self.rng, SEED_RESET1, 0, 100, 2)
        self.model.add(1, key_a)
        self.model.add(2, key_b)
        self.model.rebuild()
        self.model.delete(1)
        degrees = [list(row) for row in self.model.degree]
        self.assertEqual(self.model.delete(1).status, ST["ACK"])
        self.assertEqual(self.model.degree, degrees)
        self.assertEqual(self.model.degree[0][100], 1)
        key_c = keys_on_slot(self.rng, SEED_RESET1, 0, 100, 1)[0]
        self.model.insert(3, key_c)
        self.assertEqual(self.model.lookup_tables(key_b), (1, 0, 2))
        self.assertEqual(self.model.lookup_tables(key_c).hit, 1)

    def test_degrees_after_rebuild_count_rules(self):
        keys = gen_cases.random_keys(self.rng, 1024)
        for index, key in enumerate(keys):
            self.model.add(index, key)
        self.assertEqual(self.model.rebuild().status, ST["DONE"])
        expected = [[0] * SLOTS for _ in range(3)]
        for key in keys:
            for table, slot in enumerate(HASH.fields(key, SEED_RESET1)[0]):
                expected[table][slot] += 1
        self.assertEqual(self.model.degree, expected)

        for index in range(64):
            self.model.delete(index)
        statuses = []
        for index, key in enumerate(gen_cases.random_keys(self.rng, 64, exclude=keys)):
            statuses.append(self.model.insert(index, key).status)
        self.assertIn(ST["FULL"], statuses)
        self.assertEqual(statuses.count(ST["ACK_SPILL"]), SPILL_N)
        for index, rule in self.model.rules.items():
            self.assertEqual(self.model.lookup_tables(rule.key), (1, int(rule.state == "spill"), index))

    def test_spill_entry_reuse_and_full(self):
        self.model.spill = [0] * SPILL_N
        self.model.degree = [[1] * SLOTS for _ in range(3)]
        self.assertEqual(self.model.insert(5, 0x55).status, ST["FULL"])
        self.model.spill[3] = None
        self.assertEqual(self.model.insert(5, 0x55).status, ST["ACK_SPILL"])
        self.assertEqual(self.model.rules[5].entry, 3)

    def test_full_degree_sends_insert_to_spill(self):
        slots, _ = HASH.fields(0x66, SEED_RESET0)
        self.model.degree[2][slots[2]] = 63
        self.assertEqual(self.model.insert(6, 0x66).status, ST["ACK_SPILL"])
        self.model.delete(6)
        self.model.degree[2][slots[2]] = 62
        self.assertEqual(self.model.insert(6, 0x66).status, ST["ACK_TABLE"])
        self.assertEqual(self.model.degree[2][slots[2]], 63)

    def test_ring_dispatch(self):
        self.assertEqual(self.model.command(OP["ADD"], 3, 0x99).status, ST["ACK"])
        self.assertEqual(self.model.command(OP["REBUILD"]).status, ST["DONE"])
        self.assertEqual(self.model.command(OP["READ"], 8).data, 0x80)
        self.assertEqual(self.model.command(0x07).status, ST["ERROR"])


class TableConsistencyTest(unittest.TestCase):
    def test_random_operations(self):
        rng = random.Random(31)
        model = Classifier()
        keys = gen_cases.random_keys(rng, 400)
        probes = keys[:40]
        for step in range(3000):
            choice = rng.random()
            index = rng.randrange(300)
            key = rng.choice(keys)
            if choice < 0.35:
                model.insert(index, key)
            elif choice < 0.6:
                model.add(index, key)
            elif choice < 0.9:
                model.delete(index)
            elif choice < 0.99:
                model.rebuild()
            else:
                model.seed(rng.getrandbits(KEY_W))
            if step % 50 == 0:
                for probe in probes + [rule.key for rule in model.rules.values()]:
                    self.assertEqual(model.lookup(probe), model.lookup_tables(probe))


class PeelTest(unittest.TestCase):
    def test_two_core(self):
        order, unpeeled = peel([(1, 2, 3), (1, 2, 3), (4, 5, 6)])
        self.assertEqual(unpeeled, [0, 1])
        self.assertEqual([index for index, _ in order], [2])

    def test_chain_peels(self):
        order, unpeeled = peel([(1, 1, 1), (1, 2, 2), (3, 2, 3)])
        self.assertEqual(unpeeled, [])
        self.assertEqual(sorted(index for index, _ in order), [0, 1, 2])


class CounterTest(unittest.TestCase):
    def test_b1_stops_at_all_ones(self):
        model = Classifier("B1")
        model.counters[2] = bfc_model.COUNT_MASK - 1
        model.counters[6] = bfc_model.COUNT_MASK - 1
        for _ in range(3):
            model.count(2, 1)
            model.count(2, 0)
        self.assertEqual(model.counters[2], bfc_model.COUNT_MASK)
        self.assertEqual(model.counters[6], bfc_model.COUNT_MASK)

    def test_a0_wraps(self):
        model = Classifier("A0")
        model.counters[1] = bfc_model.COUNT_MASK
        model.count(1, 1)
        self.assertEqual(model.counters[1], 0)

    def test_clear_by_revision(self):
        for revision, status in (("A0", "ERROR"), ("B0", "ERROR"), ("B1", "ACK")):
            model = Classifier(revision)
            model.add(5, 0x1234)
            model.rebuild()
            model.lookup(0x1234, 3)
            response = model.command(bfc_model.OP_CLEAR_COUNTERS)
            with self.subTest(revision=revision):
                self.assertEqual(response.status, ST[status])
                self.assertEqual(model.counters[3], 0 if status == "ACK" else 1)
                self.assertEqual(model.lookup(0x1234), (1, 0, 5))

    def test_clear_file_is_current_and_replays(self):
        for build in gen_cases.B1_SCENARIOS:
            scenario = build()
            with self.subTest(scenario=scenario.name):
                lines = (CASES / "b1" / f"{scenario.name}.txt").read_text().splitlines()
                self.assertEqual(lines, scenario.lines)
                self.assertEqual(check_scenario(lines, "B1"), [])

    def test_clear_file_fails_without_b1(self):
        lines = (CASES / "b1" / "clear.txt").read_text().splitlines()
        errors = check_scenario(lines, "A0")
        self.assertTrue(errors)
        self.assertIn("model c6", errors[0])


if __name__ == "__main__":
    unittest.main()
