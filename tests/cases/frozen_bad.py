#!/usr/bin/env python3
"""Copy of the frozen manifest with the DEF's digest changed."""

import sys

source, target = sys.argv[1], sys.argv[2]
lines = open(source).read().splitlines(True)
changed = 0
with open(target, "w") as out:
    for line in lines:
        if line.rstrip().endswith("bti.def") and not line.startswith("#"):
            digest, name = line.split()
            line = f"{'0' if digest[0] != '0' else '1'}{digest[1:]}  {name}\n"
            changed += 1
        out.write(line)
if changed != 1:
    sys.exit(f"frozen_bad: FAIL: {source} has {changed} DEF lines, expected 1")
print(f"frozen_bad: wrote {target} with the DEF's digest changed")
