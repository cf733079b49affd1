#!/usr/bin/env python3
"""Stand-in for the top's drc rule items at memories nested in a partition.

The sign-off command draws a black-box memory as its LEF pins and does not count a marker that lies
inside those pins on its own layer: such a marker belongs to the memory's abstract. It does this for
memories that are instances of the level it checks, but not for memories inside a hardened partition,
so at the top the same markers count (the 'tool:' row for bfc_top:drc in signoff/pending).

This check applies that one rule to the nested memories and nothing else. It reads the sign-off
report and marker list of the top's drc check, the top's DEF (where each partition stands), each
partition's DEF (where each memory stands in it) and the memories' LEFs. For every rule item that the
report fails, each marker of that rule must lie inside the box of a nested memory's pins on the
rule's layer (the pin shapes' bounding box, 1 nm larger), as the command takes it at the partition's
own level. Any other failing item of the drc check, a marker outside those boxes, a file that cannot
be read or a line that cannot be parsed makes the check fail.

usage: nested_macro_drc.py --report REPORT.json --violations violations.txt --top-def TOP.def
                           --partition NAME=PARTITION.def [...] --lef MACRO.lef [...]
"""
import argparse
import json
import re
import sys

NAME = "nested_drc"
SLACK_UM = 0.001


class Failure(Exception):
    pass


def read_text(path, what):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Failure(f"{what} {path} is missing or cannot be read ({error.strerror})")


def read_lef(path):
    """Macros of a LEF file: name -> (width, height, origin, {layer: [boxes]})."""
    macros, macro, layer, in_port, in_obs, in_properties = {}, None, None, False, False, False
    for number, raw in enumerate(read_text(path, "LEF").splitlines(), 1):
        words = raw.split("#", 1)[0].replace(";", " ; ").split()
        if not words:
            continue
        key = words[0]
        if key == "PROPERTYDEFINITIONS":
            in_properties = True
        elif in_properties:
            in_properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
        elif key == "MACRO":
            macro = {"size": None, "origin": (0.0, 0.0), "pins": {}}
            macros[words[1]] = macro
        elif macro is None:
            continue
        elif key == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif key == "ORIGIN":
            macro["origin"] = (float(words[1]), float(words[2]))
        elif key == "PORT":
            in_port, layer = True, None
        elif key == "OBS":
            in_obs = True
        elif key == "END" and len(words) == 1:
            in_port = in_obs = False
        elif key == "LAYER" and in_port:
            layer = words[1]
        elif key == "RECT" and in_port and not in_obs:
            if layer is None:
                raise Failure(f"{path}:{number}: a RECT with no LAYER")
            try:
                box = tuple(float(value) for value in words[1:5])
            except ValueError:
                raise Failure(f"{path}:{number}: cannot parse '{raw.strip()}'")
            macro["pins"].setdefault(layer, []).append(box)
    for name, macro in macros.items():
        if macro["size"] is None:
            raise Failure(f"{path}: macro {name} has no SIZE")
    return macros


COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")


def read_components(path, masters):
    """Placed instances of the given masters in a DEF: [(name, master, x um, y um, orientation)]."""
    text = read_text(path, "DEF")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    section = re.search(r"^COMPONENTS (\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not section:
        raise Failure(f"DEF {path} has no UNITS or COMPONENTS section")
    scale = float(units.group(1))
    found = []
    for line in section.group(2).splitlines():
        words = line.split()
        if len(words) < 3 or words[0] != "-" or words[2] not in masters:
            continue
        match = COMPONENT.match(line)
        if not match:
            raise Failure(f"DEF {path}: instance {words[1]} of {words[2]} is not placed ('{line.strip()}')")
        name, master, x, y, orientation = match.groups()
        found.append((name, master, int(x) / scale, int(y) / scale, orientation))
    return found


def place(box, size, origin, x, y, orientation):
    """A box in a macro's own coordinates, as placed at (x, y) with a DEF orientation."""
    width, height = size
    x0, y0, x1, y1 = box[0] + origin[0], box[1] + origin[1], box[2] + origin[0], box[3] + origin[1]
    maps = {
        "N": lambda u, v: (u, v),
        "FN": lambda u, v: (width - u, v),
        "S": lambda u, v: (width - u, height - v),
        "FS": lambda u, v: (u, height - v),
        "W": lambda u, v: (height - v, u),
        "E": lambda u, v: (v, width - u),
        "FW": lambda u, v: (v, u),
        "FE": lambda u, v: (height - v, width - u),
    }
    if orientation not in maps:
        raise Failure(f"unknown orientation {orientation}")
    (a, b), (c, d) = maps[orientation](x0, y0), maps[orientation](x1, y1)
    return (x + min(a, c), y + min(b, d), x + max(a, c), y + max(b, d))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--violations", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--partition", action="append", required=True, help="NAME=DEF")
    parser.add_argument("--lef", action="append", required=True)
    arguments = parser.parse_args()

    # THE SIGN-OFF ITEMS
    try:
        report = json.loads(read_text(arguments.report, "report"))
    except json.JSONDecodeError as error:
        raise Failure(f"report {arguments.report} is not JSON ({error})")
    drc = report.get("checks", {}).get("drc") if isinstance(report, dict) else None
    if not isinstance(drc, dict) or "items" not in drc:
        raise Failure(f"report {arguments.report} has no drc check")
    failing = [item["name"] for item in drc["items"] if item.get("status") != "pass"]
    other = [name for name in failing if not name.startswith("rule/")]
    if other:
        raise Failure(f"the drc check fails items that no nested memory explains: {', '.join(other)}")
    rules = {name[len("rule/"):] for name in failing}
    if drc.get("status") != "pass" and not rules:
        raise Failure(f"the drc check did not pass ({drc.get('status')}) and names no failing rule")

    # WHERE THE NESTED MEMORIES' PINS ARE
    macros = {}
    for path in arguments.lef:
        macros.update(read_lef(path))
    partitions = {}
    for entry in arguments.partition:
        if "=" not in entry:
            raise Failure(f"--partition {entry} is not NAME=DEF")
        name, path = entry.split("=", 1)
        partitions[name] = read_components(path, set(macros))
    boxes = []  # (instance path, layer, box)
    for top_name, master, x, y, orientation in read_components(arguments.top_def, set(partitions)):
        if orientation != "N":
            raise Failure(f"{top_name} ({master}) stands {orientation}; only N is handled")
        for name, macro_name, mx, my, morientation in partitions[master]:
            macro = macros[macro_name]
            for layer, shapes in macro["pins"].items():
                placed = [place(shape, macro["size"], macro["origin"], mx, my, morientation) for shape in shapes]
                box = (min(b[0] for b in placed) + x - SLACK_UM, min(b[1] for b in placed) + y - SLACK_UM,
                       max(b[2] for b in placed) + x + SLACK_UM, max(b[3] for b in placed) + y + SLACK_UM)
                boxes.append((f"{top_name}.{name}", layer, box))
    if rules and not boxes:
        raise Failure("no memory was found inside any partition of the top")

    # THE MARKERS
    markers = {rule: [] for rule in rules}
    for number, line in enumerate(read_text(arguments.violations, "marker list").splitlines(), 1):
        words = line.split()
        if not words:
            continue
        try:
            rule, values = words[0], [float(value) for value in words[1:]]
        except ValueError:
            raise Failure(f"{arguments.violations}:{number}: cannot parse '{line}'")
        if len(values) != 4:
            raise Failure(f"{arguments.violations}:{number}: cannot parse '{line}'")
        if rule in markers:
            markers[rule].append(values)

    misses = 0
    print(f"{'rule':<12} {'layer':<6} {'markers':>8} {'at nested pins':>15} result")
    for rule in sorted(rules):
        layer = rule.split(".", 1)[0]
        if not markers[rule]:
            raise Failure(f"the report fails rule/{rule}, but the marker list has no marker of it")
        inside, outside = 0, []
        for marker in markers[rule]:
            holders = [path for path, pin_layer, box in boxes if pin_layer == layer and
                       box[0] <= marker[0] and box[1] <= marker[1] and marker[2] <= box[2] and marker[3] <= box[3]]
            if holders:
                inside += 1
            else:
                outside.append(marker)
        result = "pass" if not outside else "MISS"
        misses += bool(outside)
        print(f"{rule:<12} {layer:<6} {len(markers[rule]):>8} {inside:>15} {result}")
        for marker in outside[:10]:
            print(f"  outside every nested memory's {layer} pins: {' '.join(f'{value:.3f}' for value in marker)}")
    if misses:
        print(f"CHECK {NAME} FAIL: {misses} rule(s) have markers away from nested memory pins")
        return 1
    if not rules:
        print(f"CHECK {NAME} PASS: the drc check fails no rule item, so nothing stands in")
    else:
        print(f"CHECK {NAME} PASS: every marker of {', '.join(sorted(rules))} lies at a nested memory's pins")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"CHECK {NAME} FAIL: {failure}")
        sys.exit(2)
