#!/usr/bin/env python3
"""Turn output ports of a flat netlist into internal wires."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    header_end = text.index(");")
    header = text[:header_end]
    body = text[header_end:]

    # Take each port out of the port list and declare it as a wire
    for port in args.port:
        pattern = re.compile(r",\s*\\?" + re.escape(port) + r"\b\s*(?=[,)]|$)")
        header, count = pattern.subn("", header)
        if count != 1:
            sys.exit(f"drop_outputs: port {port} not found once in the port list of {args.netlist}")
        declaration = re.compile(r"^(\s*)output(\s+(\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", body, count=1)
        if count != 1:
            sys.exit(f"drop_outputs: no output declaration of {port} in {args.netlist}")
        print(f"drop_outputs: {port} is now an internal wire")

    open(args.output, "w").write(header + body)


if __name__ == "__main__":
    main()
