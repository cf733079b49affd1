#!/usr/bin/env python3
"""Writes a sign-off configuration that feeds the top's supplies at bump sites instead of along its straps.

    python3 scripts/bump_sources.py --def build/bfc_top/8_route.def --config signoff/bfc_top.toml \
        --pitch 50 --pad 16 --out build/ir_bumps/bfc_top_bumps.toml

Each rail gets bumps on a square lattice of the given pitch, VDD at (pitch/2 + i*pitch, pitch/2 + j*pitch)
and VSS half a pitch further in x and y. A bump feeds every top-layer stripe of its rail that its pad
covers, at the pad's centre row and at a third of the pad above and below it. The configuration is the
given one with a [power] table of those sources added, so only the feed points differ from sign-off's.
"""
import argparse
import re
import sys

STRIPE = re.compile(r"(?:NEW|ROUTED) (M9) (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)")


def stripes(path):
    """Vertical M9 stripes per supply net, as x in um, and the die's size in um."""
    found = {"VDD": [], "VSS": []}
    die = None
    net = None
    inside = False
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[2] / 1000.0, numbers[3] / 1000.0)
            elif line.startswith("SPECIALNETS"):
                inside = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif inside:
                match = re.match(r"\s*- (\S+)", line)
                if match:
                    net = match.group(1)
                match = STRIPE.search(line)
                if match and net in found:
                    x0, y0, x1, y1 = (int(match.group(k)) for k in range(3, 7))
                    if x0 != x1:
                        raise ValueError(f"{path}: a horizontal M9 stripe of {net} at y {y0 / 1000}")
                    found[net].append(x0 / 1000.0)
    if die is None:
        raise ValueError(f"{path}: no DIEAREA")
    for net, xs in found.items():
        if not xs:
            raise ValueError(f"{path}: no M9 stripe of {net}")
    return found, die


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--pitch", type=float, default=50.0)
    parser.add_argument("--pad", type=float, default=16.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        found, (width, height) = stripes(args.def_path)
        base = open(args.config).read()
    except (OSError, ValueError) as error:
        sys.exit(f"bump_sources: {error}")
    if re.search(r"^\s*\[power\]|^\s*power\.", base, re.M):
        sys.exit(f"bump_sources: {args.config} sets [power] itself")

    half = args.pad / 2.0
    lines = ["", "# Feed points at bumps every %g um per rail with %g um pads (scripts/bump_sources.py)" %
             (args.pitch, args.pad), "[power]"]
    for net, offset in (("VDD", 0.5), ("VSS", 1.0)):
        points = []
        bumps = 0
        y = offset * args.pitch
        while y + half <= height:
            x = offset * args.pitch
            while x + half <= width:
                bumps += 1
                for stripe in found[net]:
                    if abs(stripe - x) <= half:
                        points += [["M9", round(stripe, 3), round(y + dy, 3)] for dy in (-args.pad / 3, 0.0, args.pad / 3)]
                x += args.pitch
            y += args.pitch
        if not points:
            sys.exit(f"bump_sources: no {net} stripe under any bump")
        print(f"bump_sources: {net} {bumps} bumps, {len(points)} feed points")
        lines.append(f"sources.{net} = [" + ", ".join(f'["{layer}", {x}, {y}]' for layer, x, y in points) + "]")
    with open(args.out, "w") as out:
        out.write(base.rstrip("\n") + "\n" + "\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
