#!/usr/bin/env python3
"""RTL copy with the term buffers' busy bits left without reset"""

import argparse
import re
import sys

RESET = re.compile(r"(if \(rst\) begin\n)\s*busy_q\[buffer\] <= 1'b0;\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True, help="rtl/bti_assembler.sv")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Drop the reset of busy_q, which only a release or a dispatch clears
    text = open(args.source).read()
    broken, count = RESET.subn(r"\1", text)
    if count != 1:
        sys.exit("xcheck_break: the reset of busy_q was not found in %s" % args.source)
    with open(args.out, "w") as out:
        out.write(broken)
    print("xcheck_break: %s is %s with the reset of busy_q removed" % (args.out, args.source))


if __name__ == "__main__":
    main()
