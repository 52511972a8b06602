#!/usr/bin/env python3
# ============================================================================
# compare_views.py : hand-off views of two builds compared
# ============================================================================

import argparse
import difflib
import os
import re
import sys

import liberty

parser = argparse.ArgumentParser(
    description="Compare the abstract, pin order and timing views of two builds of the block. "
                "Exit status 0: equal within the tolerance; 1: lines, pin attributes or arcs differ; "
                "2: a file is missing or unreadable, or an arc or pin is missing on one side.")
parser.add_argument("base", help="views folder of the base build")
parser.add_argument("new", help="views folder of the new build")
parser.add_argument("--block", default="kakapo")
parser.add_argument("--corners", nargs="+", default=["ss", "tt", "ff"])
parser.add_argument("--tolerance-ps", type=float, default=2.0, help="largest change an arc may show unlisted")
args = parser.parse_args()

TIME_PS = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}
CAP_FF = {"ff": 1.0, "pf": 1e3}
SAME = 1e-6
PIN_TIMES = {"max_transition", "min_transition"}
PIN_LOADS = {"capacitance", "rise_capacitance", "fall_capacitance", "max_capacitance", "min_capacitance",
             "rise_capacitance_range", "fall_capacitance_range"}


class ViewError(Exception):
    pass


class MissingView(ViewError):
    pass


# ---------------------------------------------------------------- text views
def compare_text(name):
    """Byte comparison, then each differing line with its line numbers."""
    paths = [os.path.join(folder, name) for folder in (args.base, args.new)]
    for path in paths:
        if not os.path.isfile(path):
            raise MissingView("%s is missing" % path)
    contents = [open(path, "rb").read() for path in paths]
    if contents[0] == contents[1]:
        print("%s: equal byte for byte" % name)
        return 0
    lines = [content.decode("utf-8", "replace").splitlines() for content in contents]
    changed = 0
    print("%s: differs" % name)
    matcher = difflib.SequenceMatcher(None, lines[0], lines[1], autojunk=False)
    for tag, base_low, base_high, new_low, new_high in matcher.get_opcodes():
        if tag == "equal":
            continue
        for number in range(base_low, base_high):
            print("  base %5d: %s" % (number + 1, lines[0][number]))
        for number in range(new_low, new_high):
            print("  new  %5d: %s" % (number + 1, lines[1][number]))
        changed += max(base_high - base_low, new_high - new_low)
    if changed == 0:
        # Same lines, different bytes: line endings or a missing last newline.
        print("  the lines agree, the line endings or the end of the file differ")
        changed = 1
    return changed


# ---------------------------------------------------------------- timing views
def unit(text, table, what):
    match = re.fullmatch(r"\s*([0-9.]+)\s*([a-zA-Z]+)\s*", text or "")
    if not match or match.group(2).lower() not in table:
        raise ViewError("%s unit '%s' not understood" % (what, text))
    return float(match.group(1)) * table[match.group(2).lower()]


def library_units(library):
    time_ps = unit(library.get("time_unit"), TIME_PS, "time")
    load = library.get("capacitive_load_unit")
    if not isinstance(load, list) or len(load) != 2:
        raise ViewError("capacitive_load_unit missing")
    cap_ff = unit("".join(load), CAP_FF, "capacitance")
    return time_ps, cap_ff


def scale_table(table, time_ps, cap_ff):
    """Indices and values in ps and fF, so that views with other units compare."""
    for axis, variable in enumerate(table.variables):
        if "transition" in variable:
            factor = time_ps
        elif "capacitance" in variable:
            factor = cap_ff
        else:
            raise ViewError("table variable %s has no known unit" % variable)
        table.indices[axis] = [value * factor for value in table.indices[axis]]
    table.values = [[value * time_ps for value in row] for row in table.values]
    return table


def pin_attributes(pin, time_ps, cap_ff):
    """Attributes as text, those in time or load units as numbers in ps or fF."""
    attributes = {}
    for name, value in pin.attributes.items():
        factor = time_ps if name in PIN_TIMES else cap_ff if name in PIN_LOADS else None
        if factor is None:
            attributes[name] = " ".join(value) if isinstance(value, list) else value
            continue
        try:
            attributes[name] = tuple(round(number * factor, 6) for number in liberty.numbers(value))
        except ValueError:
            raise ViewError("pin %s: %s '%s' is not a number" % (pin.args[0], name, value))
    return attributes


def show_attribute(name, value):
    if not isinstance(value, tuple):
        return value
    suffix = " ps" if name in PIN_TIMES else " fF"
    return ", ".join("%g" % number for number in value) + suffix


def pins_of(cell):
    for group in cell.groups:
        if group.kind == "pin":
            yield group.args[0], group
        elif group.kind in ("bus", "bundle"):
            if group.find("timing"):
                yield group.args[0], group
            for pin in group.find("pin"):
                yield pin.args[0], pin


def arc_label(key):
    cell, pin, related, kind, sense, when, condition, ordinal = key
    label = "%s <- %s %s" % (pin, related or "-", kind)
    if sense and kind == "combinational":
        label += " " + sense
    if when:
        label += " when " + when
    if condition:
        label += " sdf_cond " + condition
    if ordinal:
        label += " #%d" % (ordinal + 1)
    return label


def read_view(path):
    """Arcs as {key: {table kind: Table}} and pins as {name: attributes}."""
    if not os.path.isfile(path):
        raise MissingView("%s is missing" % path)
    try:
        root = liberty.parse(path)
    except (liberty.LibertyError, UnicodeDecodeError) as error:
        raise ViewError("%s unreadable: %s" % (path, error))
    libraries = root.find("library")
    if len(libraries) != 1:
        raise ViewError("%s holds %d libraries, not one" % (path, len(libraries)))
    library = libraries[0]
    time_ps, cap_ff = library_units(library)
    templates = liberty.templates(library)
    arcs = {}
    pins = {}
    cells = library.find("cell")
    if not cells:
        raise ViewError("%s holds no cell" % path)
    for cell in cells:
        for name, pin in pins_of(cell):
            pins["%s/%s" % (cell.args[0], name)] = pin_attributes(pin, time_ps, cap_ff)
            seen = {}
            for timing in pin.find("timing"):
                base = (cell.args[0], name, timing.get("related_pin"), timing.get("timing_type", "combinational"),
                        timing.get("timing_sense"), timing.get("when"), timing.get("sdf_cond"))
                ordinal = seen.get(base, 0)
                seen[base] = ordinal + 1
                tables = {}
                for group in timing.groups:
                    if "values" not in group.attributes:
                        continue
                    where = "%s: %s of %s" % (path, group.kind, arc_label(base + (ordinal,)))
                    try:
                        table = liberty.Table(group, templates)
                    except (liberty.LibertyError, ValueError) as error:
                        raise ViewError("%s unreadable: %s" % (where, error))
                    size = 1
                    for index in table.indices:
                        size *= len(index)
                    if sum(len(row) for row in table.values) != size:
                        raise ViewError("%s has values that do not fill its indices" % where)
                    tables[group.kind] = scale_table(table, time_ps, cap_ff)
                if not tables:
                    raise ViewError("%s: %s has no table" % (path, arc_label(base + (ordinal,))))
                arcs[base + (ordinal,)] = tables
    return library.get("time_unit"), arcs, pins


def entry_label(table, place):
    parts = []
    for axis, variable in enumerate(table.variables):
        value = table.indices[axis][place[axis]]
        parts.append("%g %s" % (value, "ps" if "transition" in variable else "fF"))
    return ", ".join(parts) if parts else "scalar"


def compare_tables(kind, base, new):
    """Largest change of one table, entry by entry on the base table's grid."""
    if base.variables != new.variables:
        raise ViewError("%s: variables %s against %s" % (kind, base.variables, new.variables))
    same_grid = all(len(old) == len(new_index) and
                    all(abs(x - y) <= SAME * max(1.0, abs(x)) for x, y in zip(old, new_index))
                    for old, new_index in zip(base.indices, new.indices))
    worst = (0.0, None)
    for row, values in enumerate(base.values):
        for column, value in enumerate(values):
            place = (row, column) if len(base.indices) == 2 else (column,)
            if same_grid:
                other = new.values[row][column]
            else:
                point = {variable: base.indices[axis][place[axis]] for axis, variable in enumerate(base.variables)}
                other = new.lookup(point)
            change = other - value
            if abs(change) < SAME:
                change = 0.0
            if worst[1] is None or abs(change) > abs(worst[0]):
                worst = (change, place)
    note = "" if same_grid else " (new grid, interpolated)"
    return worst[0], "%s at %s%s" % (kind, entry_label(base, worst[1]), note)


def compare_lib(name):
    base_unit, base_arcs, base_pins = read_view(os.path.join(args.base, name))
    new_unit, new_arcs, new_pins = read_view(os.path.join(args.new, name))
    print("%s: time unit %s in base, %s in new; %d and %d arcs"
          % (name, base_unit, new_unit, len(base_arcs), len(new_arcs)))
    result = {"arcs": len(base_arcs), "moved": 0, "missing": 0, "pins": 0, "largest": 0.0, "where": "-"}

    for label, only in (("base only", set(base_pins) - set(new_pins)), ("new only", set(new_pins) - set(base_pins))):
        for pin in sorted(only):
            print("  pin %s: %s" % (label, pin))
            result["missing"] += 1
    for pin in sorted(set(base_pins) & set(new_pins)):
        for attribute in sorted(set(base_pins[pin]) | set(new_pins[pin])):
            old, new = base_pins[pin].get(attribute), new_pins[pin].get(attribute)
            if old != new:
                print("  pin %s %s: %s in base, %s in new"
                      % (pin, attribute, show_attribute(attribute, old), show_attribute(attribute, new)))
                result["pins"] += 1

    for label, only in (("base only", set(base_arcs) - set(new_arcs)), ("new only", set(new_arcs) - set(base_arcs))):
        for key in sorted(only, key=str):
            print("  arc %s: %s" % (label, arc_label(key)))
            result["missing"] += 1

    moved = []
    print("  %-64s %14s  %s" % ("arc", "largest change", "table and entry"))
    for key in [key for key in base_arcs if key in new_arcs]:
        base_tables, new_tables = base_arcs[key], new_arcs[key]
        for kind in sorted(set(base_tables) ^ set(new_tables)):
            print("  arc %s: table %s only in %s" % (arc_label(key), kind, "base" if kind in base_tables else "new"))
            result["missing"] += 1
        worst = (0.0, "-")
        for kind in sorted(set(base_tables) & set(new_tables)):
            change, where = compare_tables(kind, base_tables[kind], new_tables[kind])
            if abs(change) > abs(worst[0]) or worst[1] == "-":
                worst = (change, where)
        print("  %-64s %+11.2f ps  %s" % (arc_label(key), worst[0], worst[1] if worst[0] else "-"))
        if abs(worst[0]) > args.tolerance_ps:
            moved.append((worst[0], arc_label(key), worst[1]))
        if abs(worst[0]) > abs(result["largest"]):
            result["largest"] = worst[0]
            result["where"] = "%s (%s)" % (arc_label(key), worst[1].split(" at ")[0])

    print("  arcs moved by more than %.1f ps: %d" % (args.tolerance_ps, len(moved)))
    for change, label, where in sorted(moved, key=lambda item: -abs(item[0])):
        print("    %+9.2f ps  %s  (%s)" % (change, label, where))
    result["moved"] = len(moved)
    return result


# ---------------------------------------------------------------- comparison
def problem(error):
    return "absent" if isinstance(error, MissingView) else "unreadable"


rows = []
status = 0
for name in ["%s.lef" % args.block, "%s_pins.csv" % args.block]:
    try:
        changed = compare_text(name)
        rows.append((name, "differs" if changed else "equal", str(changed), "-", "-", "-", "-", "-"))
        status = max(status, 1 if changed else 0)
    except ViewError as error:
        print("%s: %s" % (name, error))
        rows.append((name, problem(error)) + ("-",) * 6)
        status = 2
    print()

for corner in args.corners:
    name = "%s_%s.lib" % (args.block, corner)
    try:
        result = compare_lib(name)
    except ViewError as error:
        print("%s: %s" % (name, error))
        rows.append((name, problem(error)) + ("-",) * 6)
        status = 2
        print()
        continue
    if result["missing"]:
        verdict, status = "missing", 2
    elif result["moved"] or result["pins"]:
        verdict, status = "moved" if result["moved"] else "pins differ", max(status, 1)
    else:
        verdict = "equal" if result["largest"] == 0.0 else "within"
    largest = "%+.2f ps %s" % (result["largest"], result["where"]) if result["largest"] else "0.00 ps"
    rows.append((name, verdict, "-", str(result["pins"]), str(result["arcs"]), str(result["missing"]),
                 str(result["moved"]), largest))
    print()

# ---------------------------------------------------------------- summary
print("Hand-off views, %s against %s, arcs listed beyond %.1f ps:" % (args.new, args.base, args.tolerance_ps))
print()
headings = ("View", "Result", "Lines", "Pins", "Arcs", "Missing", "Moved", "Largest change")
widths = [max(len(str(row[column])) for row in rows + [headings]) for column in range(len(headings))]
rule = " ".join("=" * width for width in widths)
print(rule)
print(" ".join(heading.ljust(width) for heading, width in zip(headings, widths)).rstrip())
print(rule)
for row in rows:
    print(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
print(rule)
print()
verdicts = {0: "PASS views: equal within %.1f ps" % args.tolerance_ps,
            1: "FAIL views: lines, pin attributes or arcs differ",
            2: "FAIL views: a file, pin or arc is missing or unreadable"}
print(verdicts[status])
sys.exit(status)
