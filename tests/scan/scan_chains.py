#!/usr/bin/env python3
"""Scan chain tracer for the shift testbench"""

import argparse
import re
import sys

CHAINS = [("core%d" % i, "scan_in[%d]" % i, "scan_out[%d]" % i) for i in range(8)]
CHAINS.append(("ring", "scan_ring_in", "scan_ring_out"))
SCAN_OUTPUTS = [chain[2] for chain in CHAINS]

NAME = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\s*\[\d+\])?|\d+'[bh][0-9a-fA-FxXzZ]+)"
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)\s*;\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(%s)?\s*\)" % NAME)
ASSIGN = re.compile(r"^\s*assign\s+(%s)\s*=\s*(%s)\s*;\s*$" % (NAME, NAME))
SKIP = ("module", "input", "output", "inout", "wire", "reg", "endmodule")


def plain(name):
    return re.sub(r"\s+", "", name.replace("\\", ""))


# Read every instance and assign of the netlist, one statement at a time
def read_netlist(path):
    instances = {}
    aliases = {}
    with open(path) as netlist:
        statement = ""
        for line in netlist:
            statement += line
            if not line.rstrip().endswith(";") and not line.strip().startswith("endmodule"):
                continue
            text, statement = statement, ""
            head = text.split(None, 1)[0] if text.strip() else ""
            if head in SKIP or head.startswith("//"):
                continue
            found = ASSIGN.match(text)
            if found:
                aliases[plain(found.group(1))] = plain(found.group(2))
                continue
            found = INSTANCE.match(text)
            if found:
                pins = {pin: plain(net) for pin, net in PIN.findall(found.group(3)) if net}
                instances[plain(found.group(2))] = (found.group(1), pins)
    return instances, aliases


def resolve(net, aliases):
    seen = set()
    while net in aliases and net not in seen:
        seen.add(net)
        net = aliases[net]
    return net


def kind_of(cell):
    if cell.startswith("SDFH"):
        return "scan"
    if re.match(r"^(BUF|HB)", cell):
        return "buffer"
    # Timing repair also drives scan_en through the kit's clock inverters
    if re.match(r"^(INV|CKINVDC)", cell):
        return "inverter"
    return "other"


class Netlist:
    def __init__(self, path):
        self.instances, aliases = read_netlist(path)
        self.port_nets = {}
        for port, net in aliases.items():
            self.port_nets[port] = resolve(net, aliases)
        self.loads = {}
        self.drivers = {}
        for name, (cell, pins) in self.instances.items():
            kind = kind_of(cell)
            for pin, net in pins.items():
                net = resolve(net, aliases)
                pins[pin] = net
                if (kind == "scan" and pin == "SI") or (kind in ("buffer", "inverter") and pin == "A"):
                    self.loads.setdefault(net, []).append((name, kind))
                if kind in ("buffer", "inverter") and pin == "Y":
                    self.drivers[net] = (name, kind)
        self.outputs = {}
        for port, net in self.port_nets.items():
            self.outputs.setdefault(net, []).append(port)

    # Stops reached from a net: scan inputs and output ports, through
    # buffers and inverters, each with the count of inversions on the way
    def stops(self, net, out_port):
        found = []
        front = [(net, 0, 0)]
        while front:
            net, inversions, depth = front.pop()
            for port in SCAN_OUTPUTS:
                if net == port or port in self.outputs.get(net, []):
                    found.append(("port", port, inversions))
            if depth > 20:
                continue
            for name, kind in self.loads.get(net, []):
                if kind == "scan":
                    found.append(("flop", name, inversions))
                else:
                    output = self.instances[name][1].get("Y")
                    if output:
                        front.append((output, inversions + (kind == "inverter"), depth + 1))
        return found

    # Source of a net back through buffers and inverters
    def source(self, net):
        inversions = 0
        for _ in range(40):
            if net not in self.drivers:
                break
            name, kind = self.drivers[net]
            inversions += kind == "inverter"
            net = self.instances[name][1].get("A")
        return net, inversions % 2

    def trace(self, in_port, out_port):
        net = in_port
        flops = []
        inversions = 0
        visited = set()
        while True:
            stops = self.stops(net, out_port)
            if len(stops) != 1:
                where = flops[-1] if flops else in_port
                listed = ", ".join("%s %s" % (s[0], s[1]) for s in stops) or "nothing"
                raise ValueError("after %s (%d flip-flops) the chain reaches %s"
                                 % (where, len(flops), listed))
            kind, name, link_inversions = stops[0]
            inversions += link_inversions
            if kind == "port" and name != out_port:
                raise ValueError("after %s (%d flip-flops) the chain reaches %s"
                                 % (flops[-1] if flops else in_port, len(flops), name))
            if kind == "port":
                return flops, inversions
            if name in visited:
                raise ValueError("the chain loops back to %s" % name)
            visited.add(name)
            flops.append(name)
            inversions += 1
            net = self.instances[name][1].get("QN")
            if net is None:
                raise ValueError("%s has no QN net" % name)


def read_chain_list(path):
    chains = {}
    with open(path) as listing:
        for line in listing:
            fields = line.split(None, 5)
            if len(fields) < 5 or fields[0] != "chain":
                continue
            names = re.findall(r"\{([^}]*)\}|(\S+)", fields[5]) if len(fields) > 5 else []
            chains[fields[1]] = (int(fields[4]), [plain(a or b) for a, b in names])
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chain-list")
    parser.add_argument("--out", help="include file of chain lengths and parities")
    args = parser.parse_args()

    print("Scan chains: reading %s" % args.netlist)
    netlist = Netlist(args.netlist)
    scan_flops = {n for n, (c, _) in netlist.instances.items() if kind_of(c) == "scan"}
    print("Scan chains: %d instances, %d scan flip-flops" % (len(netlist.instances), len(scan_flops)))

    listed = {}
    if args.chain_list:
        listed = read_chain_list(args.chain_list)
        print("Scan chains: comparing with %s" % args.chain_list)
    else:
        print("Scan chains: no chain list given, so the order is not compared")

    # Trace each chain and compare it with the flow's list
    errors = 0
    results = []
    covered = set()
    for name, in_port, out_port in CHAINS:
        try:
            flops, inversions = netlist.trace(in_port, out_port)
        except ValueError as problem:
            print("FAIL %s: %s" % (name, problem))
            errors += 1
            results.append((name, 0, 0))
            continue
        covered.update(flops)
        parity = inversions % 2
        note = ""
        if listed:
            if name not in listed:
                note = ", missing from the chain list"
                errors += 1
            elif listed[name][1] != flops:
                count, order = listed[name]
                first = next((i for i, (a, b) in enumerate(zip(order, flops)) if a != b), min(len(order), len(flops)))
                note = ", differs from the chain list at position %d (list %d, netlist %d)" % (first, count, len(flops))
                errors += 1
            else:
                note = ", as listed"
        print("%s %s: %s -> %s, %d flip-flops, %s%s"
              % ("FAIL" if "differs" in note or "missing" in note else "PASS", name, in_port, out_port,
                 len(flops), "inverting" if parity else "not inverting", note))
        results.append((name, len(flops), parity))

    # Every scan flip-flop must sit in exactly one chain
    outside = len(scan_flops - covered)
    if outside:
        print("FAIL: %d scan flip-flops are in no chain" % outside)
        errors += 1
    else:
        print("PASS: every scan flip-flop is in a chain")

    # Every scan enable and clock gate test enable must follow scan_en
    for label, pattern in (("scan flip-flops", "SDFH"), ("clock gates", "ICG")):
        pins = [(n, p.get("SE")) for n, (c, p) in netlist.instances.items() if c.startswith(pattern)]
        wrong = [n for n, net in pins if netlist.source(net) != ("scan_en", 0)] if pins else []
        if wrong:
            print("FAIL: %d of %d %s have SE off scan_en, such as %s" % (len(wrong), len(pins), label, wrong[0]))
            errors += 1
        else:
            print("PASS: SE of all %d %s follows scan_en" % (len(pins), label))

    if args.out and errors == 0:
        with open(args.out, "w") as out:
            out.write("// Generated by tests/scan/scan_chains.py from %s. Do not edit.\n" % args.netlist)
            out.write("localparam int CHAIN_LENGTH [%d] = '{%s};\n"
                      % (len(results), ", ".join(str(r[1]) for r in results)))
            out.write("localparam bit CHAIN_INVERTS [%d] = '{%s};\n"
                      % (len(results), ", ".join("1'b%d" % r[2] for r in results)))
        print("Scan chains: expectations written to %s" % args.out)
    print("Scan chains: %d chains traced, %d errors" % (len(CHAINS), errors))
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
