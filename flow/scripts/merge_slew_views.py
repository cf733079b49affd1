#!/usr/bin/env python3
"""Merges timing views written at several input transitions into one slew-indexed view.

write_timing_model states each input's setup and hold as one scalar, found at the input transition
that the session sets, and without the SDC's timing derates. The views are written once for each
transition of a list, in one session of one corner; this script takes the first file as the frame and
replaces every scalar setup, hold, recovery and removal constraint by a table over
constrained_pin_transition. The files must be the same line for line but for those values and the
library's name: any other difference stops the merge, since it would mean that the transition changed
something that the table cannot carry.

With --measured and --nominal (one file per transition, from flow/scripts/slew_views.tcl: input, clock
source, setup rise and fall, hold rise and fall), the table takes the measured, derated values. Each
nominal value must first equal the model's own number within 0.5 ps, which shows that the measure and
write_timing_model time the same check; a missing or unequal value stops the merge.

    merge_slew_views.py --library NAME --slews 0,20,40 [--measured A,B,C --nominal D,E,F] --out OUT.lib \
        IN_0.lib IN_20.lib IN_40.lib
"""
import argparse
import re
import sys

TEMPLATE = "constraint_by_transition"
CHECK_TYPES = ("setup_", "hold_", "recovery_", "removal_")
LIBRARY = re.compile(r"^library\s*\(\s*\S+?\s*\)\s*\{\s*$")
TIMING_TYPE = re.compile(r"^\s*timing_type\s*:\s*(\w+)\s*;\s*$")
SCALAR = re.compile(r"^(\s*)(rise|fall)_constraint\(scalar\)\s*\{\s*$")
VALUES = re.compile(r'^(\s*)values\("\s*([-+0-9.eE]+)\s*"\);\s*$')
TEMPLATE_START = re.compile(r"^\s*lu_table_template\(")
PIN = re.compile(r'^\s*pin\s*\(\s*"?([^")]+?)"?\s*\)\s*\{\s*$')
RELATED = re.compile(r'^\s*related_pin\s*:\s*"?([^";]+?)"?\s*;\s*$')
TOLERANCE = 0.5
COLUMNS = ("setup_rise", "setup_fall", "hold_rise", "hold_fall")


def read_measures(paths):
    """{(input, clock source): {column: value or None}} for each file."""
    tables = []
    for path in paths:
        table = {}
        try:
            with open(path) as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        for number_, line in enumerate(lines, 1):
            fields = line.split("\t")
            if len(fields) != 6:
                fail(f"{path} line {number_}: {len(fields)} fields, not 6")
            values = {}
            for column, text in zip(COLUMNS, fields[2:]):
                if text == "-":
                    values[column] = None
                    continue
                try:
                    values[column] = float(text)
                except ValueError:
                    fail(f"{path} line {number_}: unreadable value {text}")
            table[(fields[0], fields[1])] = values
        if not table:
            fail(f"{path} holds no measure")
        tables.append(table)
    return tables


def measured(tables, paths, pin, related, column):
    values = []
    for path, table in zip(paths, tables):
        entry = table.get((pin, related))
        if entry is None:
            fail(f"{path}: no measure of {pin} against {related}")
        if entry[column] is None:
            fail(f"{path}: {pin} has no {column} against {related}, but the model has the check")
        values.append(entry[column])
    return values


def fail(message):
    print(f"merge_slew_views: {message}", file=sys.stderr)
    sys.exit(1)


def number(text):
    return f"{float(text):.5f}"


def merge(library, slews, paths, measured_paths=None, nominal_paths=None, keep_unequal=False):
    if len(slews) != len(paths):
        fail(f"{len(slews)} transitions for {len(paths)} files")
    if len(slews) < 2:
        fail("at least two transitions are needed for a table")
    if any(b <= a for a, b in zip(slews, slews[1:])):
        fail("the transitions must rise strictly: " + ",".join(map(str, slews)))
    files = []
    for path in paths:
        try:
            with open(path) as handle:
                files.append(handle.read().split("\n"))
        except OSError as error:
            fail(f"cannot read {path}: {error}")
    use_measures = measured_paths is not None
    if use_measures:
        if nominal_paths is None or len(measured_paths) != len(paths) or len(nominal_paths) != len(paths):
            fail("one measured and one nominal file are needed for each transition")
        derated = read_measures(measured_paths)
        nominal = read_measures(nominal_paths)
    count = len(files[0])
    for path, lines in zip(paths, files):
        if len(lines) != count:
            fail(f"{path} has {len(lines)} lines, {paths[0]} has {count}")

    out = []
    kept = []
    timing_type = None
    pin = None
    related = None
    template_written = False
    library_seen = False
    tables = 0
    index = 0
    while index < count:
        lines = [f[index] for f in files]
        line = lines[0]
        if LIBRARY.match(line):
            if not all(LIBRARY.match(other) for other in lines):
                fail(f"line {index + 1}: the library lines differ in form")
            out.append(f"library ({library}) {{")
            library_seen = True
            index += 1
            continue
        if TEMPLATE_START.match(line) and not template_written:
            step = ", ".join(number(s) for s in slews)
            out += [f"  lu_table_template({TEMPLATE}) {{",
                    "    variable_1 : constrained_pin_transition;",
                    f'    index_1("{step}");',
                    "  }"]
            template_written = True
        found = PIN.match(line)
        if found:
            pin = found.group(1)
            timing_type = None
            related = None
        found = RELATED.match(line)
        if found:
            related = found.group(1)
        found = TIMING_TYPE.match(line)
        if found:
            timing_type = found.group(1)
        scalar = SCALAR.match(line)
        if scalar and timing_type and timing_type.startswith(CHECK_TYPES):
            if index + 1 >= count:
                fail(f"line {index + 1}: a scalar constraint ends the file")
            if any(other != line for other in lines):
                fail(f"line {index + 1}: the constraint headers differ")
            values = []
            for path, lines_of in zip(paths, files):
                found = VALUES.match(lines_of[index + 1])
                if not found:
                    fail(f"{path} line {index + 2}: no single value after {line.strip()}")
                values.append(number(found.group(2)))
            if use_measures:
                if not timing_type.endswith("_rising"):
                    fail(f"line {index + 1}: {pin} has a {timing_type} check, which the measure does not time")
                if pin is None or related is None:
                    fail(f"line {index + 1}: a check outside a pin or without a related pin")
                side = "setup" if timing_type.startswith(("setup_", "recovery_")) else "hold"
                column = f"{side}_{scalar.group(2)}"
                unequal = [f"{pin} {timing_type} {scalar.group(2)} at {slew:g}: the nominal measure "
                           f"{check:.3f} is not the model's {float(model):.3f}"
                           for slew, model, check in zip(slews, values,
                                                         measured(nominal, nominal_paths, pin, related, column))
                           if abs(float(model) - check) > TOLERANCE]
                if unequal and not keep_unequal:
                    fail(unequal[0])
                if unequal:
                    kept.append(unequal[0])
                else:
                    values = [number(v) for v in measured(derated, measured_paths, pin, related, column)]
            indent = scalar.group(1)
            out += [f"{indent}{scalar.group(2)}_constraint({TEMPLATE}) {{",
                    f'{indent}  values("{", ".join(values)}");']
            tables += 1
            index += 2
            continue
        if any(other != line for other in lines):
            fail(f"line {index + 1} differs between the files outside a scalar constraint: {line.strip()}")
        out.append(line)
        index += 1
    if not library_seen:
        fail("no library line")
    if not template_written:
        fail("no lu_table_template to place the new template beside")
    if tables == 0:
        fail("no scalar check constraint found")
    return "\n".join(out), tables, kept


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--library", required=True)
    parser.add_argument("--slews", required=True, help="comma-separated transitions, in the views' time unit")
    parser.add_argument("--measured", help="comma-separated derated measures, one per transition")
    parser.add_argument("--nominal", help="comma-separated nominal measures, one per transition")
    parser.add_argument("--keep-unequal", action="store_true",
                        help="where the nominal measure is not the model's number, keep the model's nominal values "
                             "and list the check, instead of stopping")
    parser.add_argument("--out", required=True)
    parser.add_argument("views", nargs="+")
    args = parser.parse_args()
    try:
        slews = [float(s) for s in args.slews.split(",")]
    except ValueError:
        fail(f"unreadable transitions: {args.slews}")
    if (args.measured is None) != (args.nominal is None):
        fail("--measured and --nominal go together")
    split = (lambda text: text.split(",")) if args.measured is not None else (lambda text: None)
    text, tables, kept = merge(args.library, slews, args.views, split(args.measured), split(args.nominal),
                               args.keep_unequal)
    with open(args.out, "w") as handle:
        handle.write(text if text.endswith("\n") else text + "\n")
    for line in kept:
        print(f"merge_slew_views: nominal values kept, {line}")
    print(f"merge_slew_views: {tables} constraints indexed by {len(slews)} transitions into {args.out}"
          + (f", {len(kept)} of them with the model's nominal values" if args.measured is not None else ""))


if __name__ == "__main__":
    main()
