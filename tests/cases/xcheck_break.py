#!/usr/bin/env python3
"""RTL copy with the dispatch valid register left without reset"""

import argparse
import re
import sys

RESET = re.compile(r"if \(rst\) begin\s*dispatch_valid_q <= 1'b0;\s*end else if \(load\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True, help="rtl/bti_assembler.sv")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Drop the reset branch of dispatch_valid_q
    text = open(args.source).read()
    broken, count = RESET.subn("if (load)", text)
    if count != 1:
        sys.exit("xcheck_break: the reset of dispatch_valid_q was not found in %s" % args.source)
    with open(args.out, "w") as out:
        out.write(broken)
    print("xcheck_break: %s is %s with the reset of dispatch_valid_q removed" % (args.out, args.source))


if __name__ == "__main__":
    main()
