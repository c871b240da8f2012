#!/usr/bin/env python3
"""Damaged copies of a timing view for make views-check-bad: python3 tests/cases/views_damaged.py GOOD.lib FOLDER"""

import re
import sys
from pathlib import Path


def pin_start(lines, name):
    for index, line in enumerate(lines):
        if re.match(rf'^\s*pin\("?{re.escape(name)}"?\)\s*\{{\s*$', line):
            return index
    sys.exit(f"views_damaged: no pin {name}")


def group_end(lines, start):
    depth = 0
    for index in range(start, len(lines)):
        depth += lines[index].count("{") - lines[index].count("}")
        if depth == 0:
            return index
    sys.exit(f"views_damaged: the group at line {start + 1} is not closed")


def timing_group(lines, pin, kind):
    start = pin_start(lines, pin)
    end = group_end(lines, start)
    for index in range(start, end):
        if lines[index].strip() == "timing() {":
            last = group_end(lines, index)
            if any(line.strip() == f"timing_type : {kind};" for line in lines[index:last]):
                return index, last
    sys.exit(f"views_damaged: pin {pin} has no {kind} arc")


good, folder = Path(sys.argv[1]), Path(sys.argv[2])
lines = good.read_text().split("\n")
folder.mkdir(parents=True, exist_ok=True)

# One arc changed, by about what a driving cell on clk adds
damaged = list(lines)
first, last = timing_group(damaged, "cmd_valid", "setup_rising")
for index in range(first, last):
    if damaged[index].strip() == "rise_constraint(scalar) {":
        match = re.match(r'^(\s*values\(")([-\d.]+)("\);\s*)$', damaged[index + 1])
        if not match:
            sys.exit(f"views_damaged: no scalar value at line {index + 2}")
        damaged[index + 1] = f"{match[1]}{float(match[2]) + 25:.5f}{match[3]}"
        print(f"views_damaged: cmd_valid setup_rising rise {match[2]} -> {float(match[2]) + 25:.5f} ps")
        break
else:
    sys.exit("views_damaged: cmd_valid setup_rising has no rise constraint")
(folder / "arc.lib").write_text("\n".join(damaged))

# One arc missing
damaged = list(lines)
first, last = timing_group(damaged, "out_valid", "rising_edge")
del damaged[first:last + 1]
(folder / "missing.lib").write_text("\n".join(damaged))

# One line the reader can't parse
damaged = list(lines)
first, last = timing_group(damaged, "mi_valid", "hold_rising")
for index in range(first, last):
    if damaged[index].strip() == "timing_type : hold_rising;":
        damaged[index] = damaged[index].replace(" : ", " ")
(folder / "unparsed.lib").write_text("\n".join(damaged))
