#!/usr/bin/env python3
# ----------------------------------------------------------------------
# drop_ports.py    Turn output ports of a netlist into wires
# ----------------------------------------------------------------------

import argparse
import re
import sys


def drop_ports(text, top, ports):
    start = re.search(r"^module\s+%s\s*\(" % re.escape(top), text, re.M)
    if not start:
        sys.exit(f"drop_ports: no module {top}")
    end = text.find("endmodule", start.end())
    header_end = text.find(");", start.end())
    header = text[start.end():header_end]
    body = text[header_end:end]

    names = [name.strip() for name in header.split(",")]
    for port in ports:
        if port not in names:
            sys.exit(f"drop_ports: {top} has no port {port}")
    kept = [name for name in names if name not in ports]
    header = ",\n    ".join(kept)

    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)%s\s*;" % re.escape(port), re.M)
        body, count = declaration.subn(r"\1wire\2%s;" % port, body, count=1)
        if count != 1:
            sys.exit(f"drop_ports: {port} is not declared as an output of {top}")

    return text[:start.end()] + header + body + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    with open(args.output, "w") as target:
        target.write(drop_ports(text, args.top, args.port))


if __name__ == "__main__":
    main()
