#!/usr/bin/env python3
"""Bad copies of the hand-off views, one fault each, for the checks' failure run."""

import argparse
import os
import re
import sys


def replace_once(text, pattern, replacement, what):
    changed, count = re.subn(pattern, replacement, text, count=1, flags=re.DOTALL | re.MULTILINE)
    if count != 1:
        sys.exit(f"handoff_bad: FAIL: found no {what} to break")
    return changed


def remove_group(text, opening, what):
    """Cut a brace group that starts with opening, up to its closing brace."""
    start = text.find(opening)
    if start < 0:
        sys.exit(f"handoff_bad: FAIL: found no {what} to remove")
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[:start] + text[index + 1:]
    sys.exit(f"handoff_bad: FAIL: {what} is not closed")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="hand-off folder with the good views")
    parser.add_argument("--out", required=True, help="folder for the bad copies")
    args = parser.parse_args()

    with open(os.path.join(args.views, "bti.lef")) as source:
        lef = source.read()
    with open(os.path.join(args.views, "bti_slow.lib")) as source:
        liberty = source.read()

    cases = {
        # Abstract without one scan output
        "lef_pin_removed.lef": replace_once(lef, r"^\s*PIN scan_out\[3\]\n.*?^\s*END scan_out\[3\]\n", "",
                                            "pin scan_out[3]"),
        # Abstract with the core reset as an output
        "lef_direction.lef": replace_once(lef, r"(^\s*PIN rst_n\n\s*DIRECTION )INPUT", r"\1OUTPUT",
                                          "direction of rst_n"),
        # Abstract with the clock pin on M4
        "lef_layer.lef": replace_once(lef, r"(^\s*PIN clk\n.*?LAYER )M5", r"\1M4", "layer of clk"),
        # Abstract one site wider than the die
        "lef_size.lef": replace_once(lef, r"SIZE (\S+) BY",
                                     lambda match: f"SIZE {float(match.group(1)) + 0.054:.3f} BY", "size"),
        # Model with the dispatch valid as an input
        "lib_direction.lib": replace_once(liberty, r'(pin\("dispatch_valid"\) \{\s*direction : )output',
                                          r"\1input", "direction of dispatch_valid"),
        # Model with a position-request bus one bit short
        "lib_bus_width.lib": replace_once(liberty, r'(type \("preq_data"\) \{.*?)bit_width : 40;(\s*)bit_from : 39;',
                                          r"\1bit_width : 39;\2bit_from : 38;", "bus type preq_data"),
        # Model without the ring reset
        "lib_pin_removed.lib": remove_group(liberty, 'pin("ring_rst_n")', "pin ring_rst_n"),
        # Fast model that is the slow one, as when both corners were loaded
        "lib_fast_as_slow.lib": replace_once(liberty, r"library \(bti_slow\)", "library (bti_fast)",
                                             "library name bti_slow"),
    }
    os.makedirs(args.out, exist_ok=True)
    for name, text in cases.items():
        with open(os.path.join(args.out, name), "w") as out:
            out.write(text)
        print(f"handoff_bad: wrote {os.path.join(args.out, name)}")


if __name__ == "__main__":
    main()
