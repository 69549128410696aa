#!/usr/bin/env python3
"""Copy a gate netlist without some output ports of its top module and without physical-only cells."""

import argparse
import re
import sys


def remove_ports(text, top, ports):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((?P<ports>[^;]*?)\)\s*;", text)
    if not header:
        raise ValueError(f"module {top} not found")
    end = re.compile(r"\bendmodule\b").search(text, header.end())
    if not end:
        raise ValueError(f"module {top} has no endmodule")

    listed = [name.strip() for name in header.group("ports").split(",")]
    missing = [port for port in ports if port not in listed]
    if missing:
        raise ValueError(f"not ports of {top}: " + ", ".join(missing))
    kept = [name for name in listed if name not in ports]
    new_header = f"module {top}(" + ",\n    ".join(kept) + ");"

    body = text[header.end():end.start()]
    for port in ports:
        declaration = re.compile(
            r"(^\s*)output(\s+wire)?(\s*\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;", re.MULTILINE
        )
        body, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(3) or ''} {port};", body)
        if count != 1:
            raise ValueError(f"no single output declaration of {port}")
    return text[:header.start()] + new_header + body + text[end.start():]


def drop_cells(text, pattern):
    instance = re.compile(r"^\s*(?:" + pattern + r")\S*\s+\S+\s*\([^;]*\)\s*;[ \t]*\n?", re.MULTILINE)
    return instance.subn("", text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", default="bti")
    parser.add_argument("--port", action="append", default=[], help="an output port to remove")
    parser.add_argument("--drop-cells", default="TAPCELL_|FILLER|DECAP",
                        help="regular expression for the start of cell names to drop")
    arguments = parser.parse_args()

    print(f"strip_netlist: {arguments.netlist} -> {arguments.output}")
    try:
        with open(arguments.netlist, encoding="utf-8") as handle:
            text = handle.read()
        if arguments.port:
            text = remove_ports(text, arguments.top, arguments.port)
            print(f"strip_netlist: removed the ports {' '.join(arguments.port)}")
        text, dropped = drop_cells(text, arguments.drop_cells)
        print(f"strip_netlist: dropped {dropped} physical-only cells")
    except (OSError, UnicodeDecodeError, ValueError) as error:
        print(f"strip_netlist: FAIL: {error}")
        return 1
    with open(arguments.output, "w", encoding="utf-8") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
