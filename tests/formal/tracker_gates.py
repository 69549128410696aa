#!/usr/bin/env python3
"""Copy the tracker with its entry clock gates written as enables."""
import argparse
import sys

GATES = {
    "always_ff @(posedge id_clk) begin": "always_ff @(posedge clk) if (allocate_here) begin",
    "always_ff @(posedge data_clk) begin": "always_ff @(posedge clk) if (accept_here) begin",
}

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
args = parser.parse_args()

text = open(args.source).read()
for gated, enabled in GATES.items():
    if text.count(gated) != 1:
        sys.exit(f"tracker_gates: FAIL, expected one '{gated}' in {args.source}")
    text = text.replace(gated, enabled)
open(args.target, "w").write(text)
print(f"tracker_gates: wrote {args.target} with {len(GATES)} gated processes as enables")
