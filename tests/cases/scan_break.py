#!/usr/bin/env python3
"""Broken scan netlists for the shift check"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scan"))
from scan_chains import Netlist  # noqa: E402

SI = re.compile(r"\.SI\s*\(\s*(\\\S+\s|[^)\s]+)\s*\)")


# Rewrite the SI connection of the named flip-flops
def rewrite(source, target, changes):
    lines = open(source).read().split("\n")
    done = set()
    current = None
    for number, line in enumerate(lines):
        head = re.match(r"^\s*SDFH\w+\s+(\\\S+|\S+)\s*\(", line)
        if head:
            current = head.group(1).replace("\\", "")
        if current in changes and SI.search(line):
            lines[number] = SI.sub(".SI(%s)" % changes[current], line, count=1)
            done.add(current)
        if line.rstrip().endswith(";"):
            current = None
    missing = set(changes) - done
    if missing:
        sys.exit("scan_break: no SI pin found for %s" % ", ".join(sorted(missing)))
    with open(target, "w") as out:
        out.write("\n".join(lines))


def verilog_name(net):
    return net if re.match(r"^[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])?$", net) else "\\%s " % net


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--swap", required=True, help="copy with two links swapped between chains")
    parser.add_argument("--tie", required=True, help="copy with one SI tied to 0")
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    first, _ = netlist.trace("scan_in[0]", "scan_out[0]")
    third, _ = netlist.trace("scan_in[3]", "scan_out[3]")
    ring, _ = netlist.trace("scan_ring_in", "scan_ring_out")

    # Swap the SI nets of a flip-flop early in core chain 0 and one late in chain 3
    a = first[len(first) // 3]
    b = third[2 * len(third) // 3]
    a_net = netlist.instances[a][1]["SI"]
    b_net = netlist.instances[b][1]["SI"]
    rewrite(args.netlist, args.swap, {a: verilog_name(b_net), b: verilog_name(a_net)})
    print("scan_break: %s swaps the SI nets of %s (chain 0, position %d) and %s (chain 3, position %d)"
          % (args.swap, a, len(first) // 3 + 1, b, 2 * len(third) // 3 + 1))

    # Tie the SI of a flip-flop in the middle of the ring chain
    c = ring[len(ring) // 2]
    rewrite(args.netlist, args.tie, {c: "1'b0"})
    print("scan_break: %s ties the SI of %s (ring chain, position %d) to 0" % (args.tie, c, len(ring) // 2 + 1))


if __name__ == "__main__":
    main()
