#!/usr/bin/env python3
"""Give B1's reference netlist the counter segment registers' names of the layout that B1 patches.

A counter's four 12-bit segments are an unpacked array (rtl/bfc_counters.sv, segment_q). Yosys keeps
them as four words, named segment_q[k][bit], or merges them into one 48-bit word with segment k at bits
12k to 12k+11, named segment_q[0][12k+bit], and which counters get the second form changes from one
synthesis to the next: A0's top has it for pipe 3's hit count, B1's fresh synthesis of the patched RTL
for pipe 1's miss count. The equivalence proof pairs registers by name, so the two spellings of one
register leave both unpaired.

This script renames, in the reference netlist only, each segment register of a counter whose form
differs from the guide's (B0's routed top, the start of B1's metal-only stage) to the guide's name for
the same segment and bit. Nothing else changes: no cell, pin or net. It stops, writing nothing, if a
counter holds any other set of names, if the guide lacks a counter or a name, or if a new name is
already taken.
"""
import argparse
import re
import sys

INSTANCE = re.compile(r"^(\s*)(\S+)(\s+)(\\\S+|[A-Za-z_]\S*)(\s*\()")
SEGMENT = re.compile(r"^\\?(?P<scope>\S*\.g_count\[\d+\])\.segment_q\[(?P<word>\d+)\]\[(?P<bit>\d+)\](?P<suffix>\$\S*)?$")
SEGMENTS = 4
WIDTH = 12


class NameError_(Exception):
    pass


def instances(path):
    """Every instance name of a structural netlist, in order, with its line number."""
    names = []
    with open(path) as netlist:
        for number, line in enumerate(netlist):
            match = INSTANCE.match(line)
            if match and match.group(2) not in ("module", "input", "output", "wire", "inout", "assign"):
                names.append((number, match.group(4)))
    return names


def counters(names):
    """scope -> {(segment, bit): name}, with the form that the scope's names take."""
    found = {}
    for _, name in names:
        match = SEGMENT.match(name)
        if match:
            key = (int(match.group("word")), int(match.group("bit")))
            scope = found.setdefault(match.group("scope"), {})
            if key in scope:
                raise NameError_(f"{name}: a second register at {match.group('scope')} {key}")
            scope[key] = name
    forms = {}
    for scope, keys in found.items():
        four = {(k, b) for k in range(SEGMENTS) for b in range(WIDTH)}
        one = {(0, b) for b in range(SEGMENTS * WIDTH)}
        if set(keys) == four:
            forms[scope] = ("four", {key: name for key, name in keys.items()})
        elif set(keys) == one:
            forms[scope] = ("one", {(b // WIDTH, b % WIDTH): name for (_, b), name in keys.items()})
        else:
            raise NameError_(f"{scope}.segment_q is neither four 12-bit words nor one 48-bit word "
                             f"({len(keys)} registers)")
    return forms


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--reference", required=True, help="B1's synthesized netlist")
    parser.add_argument("--guide", required=True, help="the routed netlist that B1 starts from")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        reference_names = instances(args.reference)
        reference = counters(reference_names)
        guide = counters(instances(args.guide))
        if not reference:
            raise NameError_(f"{args.reference}: no counter segment registers")
        renames = {}
        for scope, (form, by_segment) in sorted(reference.items()):
            if scope not in guide:
                raise NameError_(f"{scope}: no such counter in {args.guide}")
            guide_form, guide_names = guide[scope]
            if guide_form == form:
                continue
            for key, name in by_segment.items():
                renames[name] = guide_names[key]
            print(f"register_names: {scope}.segment_q, {form} in the reference, {guide_form} in the guide: "
                  f"{len(by_segment)} registers renamed")
        taken = {name for _, name in reference_names} - set(renames)
        clash = sorted(taken & set(renames.values()))
        if clash:
            raise NameError_(f"new names already taken: {clash[:4]}")
        if len(set(renames.values())) != len(renames):
            raise NameError_("two registers would take one name")
    except (NameError_, OSError) as error:
        print(f"register_names: {error}", file=sys.stderr)
        return 1

    lines = open(args.reference).read().split("\n")
    done = 0
    for number, name in reference_names:
        if name in renames:
            match = INSTANCE.match(lines[number])
            # An escaped name ends at white space, which the line keeps after the new name.
            lines[number] = lines[number][:match.start(4)] + renames[name] + lines[number][match.end(4):]
            done += 1
    if done != len(renames):
        print(f"register_names: {done} of {len(renames)} names replaced", file=sys.stderr)
        return 1
    with open(args.out, "w") as out:
        out.write("// Written by flow/b1/register_names.py from " + args.reference + ": counter segment registers\n"
                  "// renamed to the spelling of " + args.guide + "; cells, pins and nets unchanged.\n")
        out.write("\n".join(lines))
    print(f"register_names: {done} registers renamed, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
