#!/usr/bin/env python3
"""Park copy whose allocation position leaves out the record written in the same cycle"""

import argparse
import sys

POSITION = "assign alloc_position = write_q + {6'd0, write_enable};"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True, help="build/r1p2_eco/rtl/bti_park.sv")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Give a term that allocates while the record before it is written that record's position
    text = open(args.source).read()
    if text.count(POSITION) != 1:
        sys.exit("release_rule_bad: the allocation position was not found in %s" % args.source)
    with open(args.out, "w") as out:
        out.write(text.replace(POSITION, "assign alloc_position = write_q;"))
    print("release_rule_bad: %s is %s with the allocation position taken from write_q alone" % (args.out, args.source))


if __name__ == "__main__":
    main()
