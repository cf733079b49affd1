#!/usr/bin/env python3
import random
import statistics
import sys
from collections import Counter

from bfc_model import KEY_W, SEED_RESET0, SEED_RESET1, SLOTS, Hash, peel
from gen_cases import product_keys, random_keys

RANDOM_SETS = 200
PRODUCT_SEEDS = 20
RULES = 1024


def parallel_rounds(edges):
    degree = Counter((table, slot) for slots in edges for table, slot in enumerate(slots))
    remaining = set(range(len(edges)))
    rounds = 0
    while remaining:
        ready = {index for index in remaining
                 if any(degree[(table, slot)] == 1 for table, slot in enumerate(edges[index]))}
        if not ready:
            break
        for index in ready:
            for table, slot in enumerate(edges[index]):
                degree[(table, slot)] -= 1
        remaining -= ready
        rounds += 1
    return rounds


def scan_passes(edges):
    # One pass reads words 0..255 of the three peel SRAMs and peels every
    # degree-1 slot it meets, with the removals visible to the rest of the pass.
    degree = [[0] * SLOTS for _ in range(3)]
    edge_xor = [[0] * SLOTS for _ in range(3)]
    for index, slots in enumerate(edges):
        for table, slot in enumerate(slots):
            degree[table][slot] += 1
            edge_xor[table][slot] ^= index
    left = len(edges)
    passes = 0
    while left:
        peeled = 0
        for slot in range(SLOTS):
            for table in range(3):
                if degree[table][slot] == 1:
                    index = edge_xor[table][slot]
                    for other, other_slot in enumerate(edges[index]):
                        degree[other][other_slot] -= 1
                        edge_xor[other][other_slot] ^= index
                    peeled += 1
        if not peeled:
            break
        left -= peeled
        passes += 1
    return passes


def study(hash_function, key_sets):
    outcomes = []
    for keys, seed in key_sets:
        edges = [hash_function.fields(key, seed)[0] for key in keys]
        order, unpeeled = peel(edges)
        degrees = Counter((table, slot) for slots in edges for table, slot in enumerate(slots))
        outcomes.append({
            "peeled": not unpeeled,
            "core": len(unpeeled),
            "rounds": parallel_rounds(edges) if not unpeeled else None,
            "passes": scan_passes(edges) if not unpeeled else None,
            "degree": max(degrees.values()),
        })
    return outcomes


def row(label, hash_label, outcomes):
    peeled = [outcome for outcome in outcomes if outcome["peeled"]]
    failed = [outcome for outcome in outcomes if not outcome["peeled"]]
    if peeled:
        rounds = f"{statistics.mean(o['rounds'] for o in peeled):5.1f} {max(o['rounds'] for o in peeled):4}"
        passes = f"{statistics.mean(o['passes'] for o in peeled):4.1f} {max(o['passes'] for o in peeled):3}"
    else:
        rounds = f"{'-':>5} {'-':>4}"
        passes = f"{'-':>4} {'-':>3}"
    core = f"{statistics.mean(o['core'] for o in failed):7.0f}" if failed else f"{'-':>7}"
    degree = max(outcome["degree"] for outcome in outcomes)
    print(f"{label:22} {hash_label:8} {len(outcomes):5} {len(peeled):7} {rounds} {passes} {core} {degree:6}")


def main():
    rng = random.Random(0x5EED00A0)
    random_sets = []
    for _ in range(RANDOM_SETS):
        random_sets.append((random_keys(rng, RULES), rng.getrandbits(KEY_W)))

    products = product_keys()
    product_random = [(products, rng.getrandbits(KEY_W)) for _ in range(PRODUCT_SEEDS)]
    product_reset = [(products, SEED_RESET0), (products, SEED_RESET1)]

    hashes = (("current", Hash(mixed=True)), ("no mix", Hash(mixed=False)))
    print(f"{RULES} rules over {3 * SLOTS} slots (3 x {SLOTS})")
    print(f"{'set':22} {'hash':8} {'sets':>5} {'peeled':>7} {'rounds':>10} {'passes':>8} {'core':>7} {'degree':>6}")
    print(f"{'':22} {'':8} {'':5} {'':7} {'mean':>5} {'max':>4} {'mean':>4} {'max':>3} {'mean':>7} {'max':>6}")
    for label, sets in (("random keys", random_sets),
                        ("product, random seed", product_random),
                        ("product, reset seeds", product_reset)):
        for hash_label, hash_function in hashes:
            row(label, hash_label, study(hash_function, sets))
    return 0


if __name__ == "__main__":
    sys.exit(main())
