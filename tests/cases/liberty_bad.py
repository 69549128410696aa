#!/usr/bin/env python3
"""Copy of a block's model with its first delay table 10 ps later and one timing group left out."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# Shift the first cell_rise table by 10 time units of 1 ps
start = text.find("cell_rise(")
values = text.find("values", start)
end = text.find(";", values)
if start < 0 or values < 0 or end < 0 or "time_unit : \"1ps\"" not in text:
    sys.exit(f"liberty_bad: FAIL: {source} has no cell_rise table in ps")
shifted = re.sub(r"-?\d+\.?\d*(?:e-?\d+)?", lambda number: f"{float(number.group(0)) + 10.0:.6g}",
                 text[values + len("values"):end])
text = text[:values + len("values")] + shifted + text[end:]

# Leave out the last timing group of the file
group = text.rfind("timing()")
if group < 0:
    sys.exit(f"liberty_bad: FAIL: {source} has no timing group")
depth = 0
at = text.index("{", group)
while True:
    if text[at] == "{":
        depth += 1
    elif text[at] == "}":
        depth -= 1
        if depth == 0:
            break
    at += 1
text = text[:group] + text[at + 1:]
open(target, "w").write(text)
print(f"liberty_bad: wrote {target} with one table 10 ps later and one timing group left out")
