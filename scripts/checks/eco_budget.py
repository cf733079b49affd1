#!/usr/bin/env python3
import argparse
import json
import sys

NAME = "eco_budget"
LIMIT_PERCENT = 4.0


class Failure(Exception):
    pass


def read_report(path, level, revision):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except OSError as error:
        raise Failure(f"{revision} report {path} is missing or cannot be read ({error.strerror})")
    except json.JSONDecodeError as error:
        raise Failure(f"{revision} report {path} is not JSON ({error})")
    if not isinstance(report, dict) or report.get("top") != level:
        raise Failure(f"{revision} report {path} is not a report of {level}")
    return report


def section(parent, key):
    value = parent.get(key) if isinstance(parent, dict) else None
    return value if isinstance(value, dict) else {}


def count(report, path, check, name):
    entry = section(report, "checks").get(check)
    if not isinstance(entry, dict):
        raise Failure(f"{path} has no {check} check")
    if entry.get("status") == "error":
        raise Failure(f"the {check} check in {path} could not run")
    value = section(section(entry, "figures"), name).get("value")
    if isinstance(value, bool) or not isinstance(value, (int, float)) or value < 0 or value != int(value):
        raise Failure(f"the {check} check in {path} gives no count {name}")
    return int(value)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--b0-report", required=True)
    parser.add_argument("--a0-report", required=True)
    parser.add_argument("--a0-database", help="A0's routed database as the reports name it (build/LEVEL/8_route.odb)")
    arguments = parser.parse_args()
    level = arguments.level
    a0_database = arguments.a0_database or f"build/{level}/8_route.odb"

    # FIGURES
    a0 = read_report(arguments.a0_report, level, "A0")
    b0 = read_report(arguments.b0_report, level, "B0")
    a0_cells = count(a0, arguments.a0_report, "placement", "placed_cells")
    added = count(b0, arguments.b0_report, "frozen", "cells_added")
    moved = count(b0, arguments.b0_report, "frozen", "cells_moved")
    if a0_cells == 0:
        raise Failure(f"the placement check in {arguments.a0_report} counts no cells")

    # A0's count belongs to B0's start only if B0's run read the same database that A0's run counted.
    a0_hash = section(a0, "inputs").get(a0_database)
    if not a0_hash:
        raise Failure(f"{arguments.a0_report} does not list {a0_database} among its inputs")
    if a0_hash not in section(b0, "inputs").values():
        raise Failure(f"no input of {arguments.b0_report} has the sha256 of {a0_database} in {arguments.a0_report}, "
                      "so the A0 count is not of B0's start")

    # JUDGE
    changed = added + moved
    share = 100.0 * changed / a0_cells
    result = "pass" if share <= LIMIT_PERCENT else "MISS"
    print(f"ECO budget: cells added or moved against A0's placed cells, at most {LIMIT_PERCENT:.1f}%")
    print(f"{'level':<12} {'a0_cells':>9} {'added':>7} {'moved':>7} {'changed':>8} {'share%':>7}  result")
    print(f"{level:<12} {a0_cells:>9} {added:>7} {moved:>7} {changed:>8} {share:>7.3f}  {result}")
    if result != "pass":
        print(f"CHECK {NAME} FAIL: {level} changes {changed} of {a0_cells} cells, over {LIMIT_PERCENT:.1f}%")
        return 1
    print(f"CHECK {NAME} PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"CHECK {NAME} FAIL: {failure}")
        sys.exit(2)
