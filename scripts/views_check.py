#!/usr/bin/env python3
"""Port arcs of a timing view against the block's own timing at the view's corner (scripts/views_timing.tcl)"""

import argparse
import re
import sys

GROUP = re.compile(r"^\s*(\w+)\s*\(([^()]*)\)\s*\{\s*$")
# The semicolon of a simple attribute is optional in Liberty, and write_timing_model leaves it off the area.
SIMPLE = re.compile(r"^\s*(\w+)\s*:\s*([^;{}]*?)\s*;?\s*$")
COMPLEX = re.compile(r"^\s*(\w+)\s*\((.*)\)\s*;\s*$")
COMMENT = re.compile(r"^\s*/\*.*\*/\s*$")
TIME_UNITS = {"1ps": 1.0, "1ns": 1000.0}
CHECKED = {"setup_rising", "hold_rising", "setup_falling", "hold_falling", "rising_edge", "falling_edge"}
NOT_COMPARED = {"min_clock_tree_path", "max_clock_tree_path"}


class Failure(Exception):
    pass


class Group:
    def __init__(self, kind, names, line):
        self.kind, self.names, self.line = kind, names, line
        self.attributes, self.groups = {}, []


def words(text):
    return [word.strip().strip('"').strip() for word in text.split(",") if word.strip()]


def read_liberty(path):
    try:
        with open(path) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    root = Group("file", [], 0)
    stack = [root]
    for number, line in enumerate(lines, 1):
        if not line.strip() or COMMENT.match(line):
            continue
        if line.strip() == "}":
            if len(stack) == 1:
                raise Failure(f"{path}:{number}: one closing brace too many")
            stack.pop()
        elif match := GROUP.match(line):
            group = Group(match[1], words(match[2]), number)
            stack[-1].groups.append(group)
            stack.append(group)
        elif match := SIMPLE.match(line):
            stack[-1].attributes[match[1]] = match[2].strip('"')
        elif match := COMPLEX.match(line):
            stack[-1].attributes[match[1]] = words(match[2])
        else:
            raise Failure(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
    if len(stack) != 1:
        raise Failure(f"{path}: group '{stack[-1].kind}' from line {stack[-1].line} is not closed")
    libraries = [group for group in root.groups if group.kind == "library"]
    if len(libraries) != 1:
        raise Failure(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def numbers(group, attribute, where):
    values = group.attributes.get(attribute)
    if values is None:
        raise Failure(f"{where}: no {attribute}")
    try:
        return [float(value) for text in values for value in text.split(",")]
    except ValueError:
        raise Failure(f"{where}: {attribute} is not a list of numbers")


def pins_of(group):
    for child in group.groups:
        if child.kind == "pin":
            yield child
        elif child.kind == "bus":
            yield from pins_of(child)


def liberty_arcs(library, path):
    """{(timing type, port, transition, clock): value in ps or (loads in fF, values in ps)}"""
    scale = TIME_UNITS.get(library.attributes.get("time_unit", "").replace(" ", ""))
    if scale is None:
        raise Failure(f"{path}: time_unit {library.attributes.get('time_unit')!r} is not 1ps or 1ns")
    if library.attributes.get("capacitive_load_unit") != ["1", "fF"]:
        raise Failure(f"{path}: capacitive_load_unit is not (1,fF)")
    cells = [group for group in library.groups if group.kind == "cell"]
    if [cell.names for cell in cells] != [["obmc"]]:
        raise Failure(f"{path}: the library holds cells {[cell.names for cell in cells]}, not obmc alone")
    arcs, skipped = {}, 0
    for pin in pins_of(cells[0]):
        port = pin.names[0]
        for timing in (group for group in pin.groups if group.kind == "timing"):
            where = f"{path}:{timing.line} ({port})"
            kind = timing.attributes.get("timing_type", "combinational")
            if kind in NOT_COMPARED:
                skipped += 1
                continue
            if kind not in CHECKED:
                raise Failure(f"{where}: arc type {kind} is not checked")
            clock = timing.attributes.get("related_pin")
            if not clock:
                raise Failure(f"{where}: {kind} without related_pin")
            for rf in ("rise", "fall"):
                tables = [group for group in timing.groups if group.kind in (f"{rf}_constraint", f"cell_{rf}")]
                if len(tables) > 1:
                    raise Failure(f"{where}: {kind} has {len(tables)} {rf} tables")
                if not tables:
                    continue
                table = tables[0]
                if (kind, port, rf, clock) in arcs:
                    raise Failure(f"{where}: a second {kind} {rf} arc against {clock}")
                values = [value * scale for value in numbers(table, "values", where)]
                if kind.endswith("_edge"):
                    loads = numbers(table, "index_1", where)
                    if len(loads) != len(values) or len(loads) < 2 or loads != sorted(loads):
                        raise Failure(f"{where}: {kind} {rf} table is not one row over rising loads")
                    arcs[(kind, port, rf, clock)] = (loads, values)
                elif table.names != ["scalar"] or len(values) != 1:
                    raise Failure(f"{where}: {kind} {rf} constraint is not scalar")
                else:
                    arcs[(kind, port, rf, clock)] = values[0]
    return arcs, skipped


def read_timing(path):
    """{(kind, port, transition, clock): (value in ps, load in fF or None, through an SRAM)}"""
    try:
        with open(path) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    arcs, ended = {}, None
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields or line.startswith("#"):
            continue
        if ended is not None:
            raise Failure(f"{path}:{number}: a line after the end line")
        if fields[0] == "end" and len(fields) == 2 and fields[1].isdigit():
            ended = int(fields[1])
        elif fields[0] == "arc" and len(fields) == 7:
            kind, port, rf, clock, value, sram = fields[1:]
            load = None
            if "@" in clock:
                clock, load = clock.split("@")
            try:
                arcs[(kind, port, rf, clock)] = (float(value), None if load is None else float(load), sram == "1")
            except ValueError:
                raise Failure(f"{path}:{number}: unparsed line: {line[:80]}")
        else:
            raise Failure(f"{path}:{number}: unparsed line: {line[:80]}")
    if ended is None:
        raise Failure(f"{path}: no end line, so the file is incomplete")
    if ended != len(arcs):
        raise Failure(f"{path}: the end line counts {ended} arcs, the file holds {len(arcs)}")
    return arcs


def at_load(loads, values, load):
    """Linear in the load, and beyond the table along its outer segments"""
    for index in range(1, len(loads)):
        if load <= loads[index] or index == len(loads) - 1:
            low, high = loads[index - 1], loads[index]
            return values[index - 1] + (values[index] - values[index - 1]) * (load - low) / (high - low)


def check_sdc(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    if "create_clock" not in text:
        raise Failure(f"{path} creates no clock")
    if re.search(r"^\s*set_driving_cell\b", text, re.M):
        raise Failure(f"{path} sets a driving cell, which write_timing_model counts into every arc")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("liberty")
    parser.add_argument("timing")
    parser.add_argument("sdc")
    parser.add_argument("--tolerance", type=float, required=True, help="setup and hold, ps")
    parser.add_argument("--output-tolerance", type=float, required=True, help="clock to output, ps")
    args = parser.parse_args()
    try:
        check_sdc(args.sdc)
        view, skipped = liberty_arcs(read_liberty(args.liberty), args.liberty)
        block = read_timing(args.timing)
    except Failure as failure:
        print(f"views_check: FAIL {failure}")
        return 1

    problems, differences = [], {}
    for key in sorted(block.keys() - view.keys()):
        problems.append(f"{' '.join(key)} is in the block's timing and missing from the view")
    for key in sorted(view.keys() - block.keys()):
        problems.append(f"{' '.join(key)} is in the view and not in the block's timing")
    for key in sorted(view.keys() & block.keys()):
        value, load, _ = block[key]
        stated = view[key]
        if isinstance(stated, tuple):
            if load is None:
                problems.append(f"{' '.join(key)}: the block's timing gives no load")
                continue
            stated = at_load(*stated, load)
        elif load is not None:
            problems.append(f"{' '.join(key)}: a load for a constraint")
            continue
        difference = stated - value
        differences.setdefault(key[0], []).append((abs(difference), difference, key, stated, value))
        if abs(difference) > (args.tolerance if load is None else args.output_tolerance):
            problems.append(f"{' '.join(key)}: view {stated:.2f} ps, block {value:.2f} ps ({difference:+.2f})")

    print(f"views_check: {args.liberty} against {args.timing}, tolerance {args.tolerance:g} ps, "
          f"{args.output_tolerance:g} ps for clock to output")
    for kind, entries in sorted(differences.items()):
        worst = max(entries)
        print(f"views_check: {kind} {len(entries)} arcs, worst difference {worst[1]:+.3f} ps at {' '.join(worst[2][1:])} "
              f"(view {worst[3]:.2f}, block {worst[4]:.2f})")
    through = sorted(" ".join(key[:3]) for key, entry in block.items() if entry[2])
    print(f"views_check: {len(through)} arcs pass an SRAM{': ' + ', '.join(through[:5]) if through else ''}"
          f"{' ...' if len(through) > 5 else ''}")
    print(f"views_check: {skipped} clock tree arcs are read and not compared")
    if not differences:
        problems.append("no arc was compared")
    if problems:
        for problem in problems[:20]:
            print(f"views_check: {problem}")
        print(f"views_check: FAIL {len(problems)} problem{'s' if len(problems) > 1 else ''}, first: {problems[0]}")
        return 1
    print(f"views_check: pass, {sum(len(entries) for entries in differences.values())} arcs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
