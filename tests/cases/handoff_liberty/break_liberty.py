#!/usr/bin/env python3
"""Broken copies of a timing abstract: bk_data[5]'s setup 10 ps looser, vw_valid without arcs,
vw_data[251] rising 5 ps early."""

import re
import sys

source, folder = sys.argv[1:]
text = open(source).read()


def pin_group(name):
    start = text.index(f'pin("{name}")')
    depth = 0
    for position in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[position], 0)
        if depth == 0:
            return start, position + 1
    sys.exit(f"break_liberty: pin {name} does not close")


# First value of the falling setup table lowered by 10 ps
start, end = pin_group("bk_data[5]")
pin = text[start:end]
setup = pin.index("timing_type : setup_rising;")
table = pin.index("fall_constraint", setup)
values = re.compile(r'values\("(-?[\d.]+)')
match = values.search(pin, table)
changed = pin[:match.start(1)] + f"{float(match.group(1)) - 10:g}" + pin[match.end(1):]
open(f"{folder}/setup_shift.lib", "w").write(text[:start] + changed + text[end:])

# Every timing group of vw_valid left out
start, end = pin_group("vw_valid")
pin = text[start:end]
header = pin[:pin.index("timing()")]
open(f"{folder}/arcs_missing.lib", "w").write(text[:start] + header.rstrip() + "\n    }" + text[end:])

# Every rising clock-to-output value of vw_data[251] 5 ps early
start, end = pin_group("vw_data[251]")
pin = text[start:end]
rows = re.compile(r'(cell_rise\(\w+\) \{\s*values\()([^;]*)(\);)')


def early(match):
    numbers = re.sub(r"-?[\d.]+", lambda number: f"{float(number.group(0)) - 5:.2f}", match.group(2))
    return match.group(1) + numbers + match.group(3)


changed, count = rows.subn(early, pin)
if count == 0:
    sys.exit("break_liberty: vw_data[251] has no cell_rise table")
open(f"{folder}/output_early.lib", "w").write(text[:start] + changed + text[end:])
