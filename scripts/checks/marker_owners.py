#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

import klayout.db as db
import klayout.rdb as rdb

LAYERS = {"M1": (19, 0), "V1": (21, 0), "M2": (20, 0)}
LAYERS |= {f"M{n}": (10 * n, 0) for n in range(3, 10)} | {f"V{n}": (10 * n + 5, 0) for n in range(2, 10)}
METALS = ["M3", "M4", "M5", "M6"]


class Failure(Exception):
    pass


# MARKERS
def read_markers(path, rule):
    if path.endswith(".lyrdb"):
        return read_report(path, rule)
    boxes = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Failure(f"marker list {path} cannot be read ({error.strerror})")
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0] != rule:
            continue
        try:
            boxes.append(db.DBox(*(float(value) for value in words[1:5])))
        except (TypeError, ValueError):
            raise Failure(f"{path}:{number}: cannot parse '{line}'")
    return boxes


def read_report(path, rule):
    report = rdb.ReportDatabase("")
    report.load(path)
    boxes = []
    for item in report.each_item():
        if report.category_by_id(item.category_id()).name().strip("'") != rule:
            continue
        for value in item.each_value():
            if value.is_edge_pair():
                boxes.append(value.edge_pair().bbox())
            elif value.is_edge():
                boxes.append(value.edge().bbox())
            elif value.is_box():
                boxes.append(value.box())
            elif value.is_polygon():
                boxes.append(value.polygon().bbox())
    return boxes


def window_markers(folder, rule):
    found = {}
    for path in glob.glob(os.path.join(folder, "window*.lyrdb")):
        found[os.path.basename(path)[:-len(".lyrdb")]] = read_report(path, rule)
    if not found:
        raise Failure(f"no window*.lyrdb in {folder}")
    return found


# PLACEMENTS
def def_placements(path, masters):
    try:
        text = open(path).read()
    except OSError as error:
        raise Failure(f"DEF {path} cannot be read ({error.strerror})")
    scale = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    placed = {}
    pattern = r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)"
    for name, master, x, y, orientation in re.findall(pattern, text, re.M):
        if master in masters:
            placed[name] = (master, int(x) / scale, int(y) / scale, orientation)
    return placed


def instance_name(layout, instance):
    if not instance.prop_id:
        return None
    return dict(layout.properties(instance.prop_id)).get(1)


def partition_instances(layout, top, masters):
    found = {}
    for instance in top.each_inst():
        if instance.cell.name in masters:
            name = instance_name(layout, instance) or f"{instance.cell.name}@{instance.dcplx_trans.disp}"
            found[name] = (instance.cell.name, instance.dcplx_trans)
    return found


def check_placements(layout, instances, placed):
    for name, (master, trans) in instances.items():
        if name not in placed:
            raise Failure(f"{name} ({master}) is in the GDS but not placed in the DEF")
        box = trans * layout.cell(master).dbbox()
        _, x, y, _ = placed[name]
        if abs(box.left - x) > 0.001 or abs(box.bottom - y) > 0.001:
            raise Failure(f"{name} stands at {box.left:.3f} {box.bottom:.3f} in the GDS and {x:.3f} {y:.3f} in the DEF")


# SHAPES AT A SPOT
def net_of(layout, shape):
    if not shape.prop_id:
        return None
    return dict(layout.properties(shape.prop_id)).get(1)


def via_net(layout, parent, trans, box):
    local = trans.inverted() * box
    for metal in METALS:
        index = layout.find_layer(*LAYERS[metal])
        if index is None:
            continue
        search = parent.begin_shapes_rec_touching(index, local)
        search.max_depth = 0
        while not search.at_end():
            if net := net_of(layout, search.shape()):
                return net
            search.next()
    return None


def shapes_at(layout, top, spot, layers):
    # A cell streamed from several levels (a via, a standard cell) is merged under one name and holds
    # each shape once per level, so repeats are dropped.
    shapes, seen = [], set()
    for layer in layers:
        index = layout.find_layer(*LAYERS[layer])
        if index is None:
            continue
        search = top.begin_shapes_rec_touching(index, spot)
        while not search.at_end():
            trans = search.dtrans()
            box = trans * search.shape().dbbox()
            path = [element.inst() for element in search.path()]
            names = [instance_name(layout, instance) or instance.cell.name for instance in path]
            net = net_of(layout, search.shape())
            if net is None and path:
                parent = path[-2].cell if len(path) > 1 else top
                parent_trans = db.DCplxTrans()
                for instance in path[:-1]:
                    parent_trans = parent_trans * instance.dcplx_trans
                net = via_net(layout, parent, parent_trans, box)
            key = (layer, str(box), search.cell().name, tuple(names))
            if key not in seen:
                seen.add(key)
                shapes.append({"layer": layer, "box": box, "cell": search.cell().name, "path": names, "net": net or "-"})
            search.next()
    return shapes


def level_of(shape, instances, top_name):
    return instances[shape["path"][0]][0] if shape["path"] and shape["path"][0] in instances else top_name


def show_box(box):
    return f"{box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}"


def local_key(shape, inverse):
    box = inverse * shape["box"]
    cell = shape["cell"] if shape["path"] else "(top)"
    return (shape["layer"], cell, round(box.left, 3), round(box.bottom, 3), round(box.right, 3), round(box.top, 3))


def reach_of(marker, reach, space):
    # The deck reports a spacing rule as the two edges of each pair, so an edge marker looks across for its partner.
    if marker.width() == 0:
        return marker.enlarged(space, 0.001)
    if marker.height() == 0:
        return marker.enlarged(0.001, space)
    return marker.enlarged(reach, reach)


def windows_at(windows, spot):
    return sorted((name for name, boxes in windows.items() if any(box.touches(spot) for box in boxes)),
                  key=lambda name: int(re.sub(r"\D", "", name)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--markers", required=True, help="violations.txt or a .lyrdb")
    parser.add_argument("--def", dest="def_file", help="DEF of the same level, to hold the placements to")
    parser.add_argument("--rule", default="M4.S.2")
    parser.add_argument("--partition", action="append", help="master whose placements are compared")
    parser.add_argument("--layers", default="M4,V3,V4")
    parser.add_argument("--reach", type=float, default=0.020, help="um around a marker box")
    parser.add_argument("--space", type=float, default=0.040, help="um across a marker edge, the rule's spacing")
    parser.add_argument("--windows", help="drc folder holding window*.lyrdb")
    arguments = parser.parse_args()
    layers = arguments.layers.split(",")
    masters = set(arguments.partition or ["bfc_pipe"])

    # LAYOUT AND PLACEMENTS
    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.top_cell()
    instances = partition_instances(layout, top, masters)
    if not instances:
        raise Failure(f"no instance of {', '.join(sorted(masters))} in {top.name}")
    if arguments.def_file:
        check_placements(layout, instances, def_placements(arguments.def_file, masters))
    markers = read_markers(arguments.markers, arguments.rule)
    if not markers:
        raise Failure(f"{arguments.markers} has no {arguments.rule} marker")
    windows = window_markers(arguments.windows, arguments.rule) if arguments.windows else None

    # OWNERS AT EACH MARKER
    owners, spots = {}, {}
    for number, marker in enumerate(markers, 1):
        spot = reach_of(marker, arguments.reach, arguments.space)
        holders = [name for name, (master, trans) in instances.items()
                   if (trans * layout.cell(master).dbbox()).contains(spot.center())]
        shapes = shapes_at(layout, top, spot, layers)
        inside = "".join(f" ({show_box(instances[name][1].inverted() * marker)} in it)" for name in holders[:1])
        print(f"marker {number} {arguments.rule} at {show_box(marker)} in {', '.join(holders) or top.name}{inside}")
        for shape in shapes:
            level = level_of(shape, instances, top.name)
            owners[level, shape["cell"]] = owners.get((level, shape["cell"]), 0) + 1
            print(f"  {shape['layer']:<3} {show_box(shape['box'])}  {shape['cell']:<20} {'/'.join(shape['path']) or '(top)':<20} "
                  f"{shape['net']}")
        if windows is not None:
            print(f"  reported in: {', '.join(windows_at(windows, marker)) or 'no window'}")

        # SAME SPOT IN THE OTHER PLACEMENTS
        for holder in holders:
            master, trans = instances[holder]
            inverse = trans.inverted()
            own = {local_key(shape, inverse) for shape in shapes}
            for other, (other_master, other_trans) in sorted(instances.items()):
                if other == holder or other_master != master:
                    continue
                other_spot = other_trans * (inverse * spot)
                there = shapes_at(layout, top, other_spot, layers)
                theirs = {local_key(shape, other_trans.inverted()) for shape in there}
                spots.setdefault(other, {"same": 0, "differs": 0, "reported": 0})["same" if theirs == own else "differs"] += 1
                line = "same shapes" if theirs == own else (
                    f"differs: {len(own - theirs)} shape(s) only in {holder} {sorted(own - theirs)}, "
                    f"{len(theirs - own)} only in {other} {sorted(theirs - own)}")
                if windows is not None:
                    reported = windows_at(windows, other_trans * (inverse * marker))
                    spots[other]["reported"] += bool(reported)
                    line += f"; reported in: {', '.join(reported) or 'no window'}"
                print(f"  {other} at {show_box(other_trans * (inverse * marker))}: {line}")

    # SUMMARY
    print(f"{len(markers)} {arguments.rule} markers; shapes by owning cell: "
          + ", ".join(f"{cell} of {level} {count}" for (level, cell), count in sorted(owners.items())))
    for other, count in sorted(spots.items()):
        reported = f", reported by the deck at {count['reported']}" if windows is not None else ""
        print(f"same spot in {other}: {count['same']} with the same shapes, {count['differs']} differing{reported}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"marker_owners: {failure}")
        sys.exit(2)
