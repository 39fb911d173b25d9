#!/usr/bin/env python3
# ============================================================================
# drop_port.py
# Copy of a netlist with output ports made wires
# ============================================================================

import argparse
import re
import sys


def drop_ports(text, top, names):
    header = re.compile(r"(module\s+" + re.escape(top) + r"\s*\()(.*?)(\);)", re.S)
    match = header.search(text)
    if not match:
        sys.exit(f"drop_port: no module {top}")

    ports = [port.strip() for port in match.group(2).split(",")]
    kept = [port for port in ports if port.split("[")[0].strip("\\ ") not in names]
    if len(kept) == len(ports):
        sys.exit(f"drop_port: {top} has none of the ports {' '.join(names)}")
    text = text[:match.start(2)] + ",\n    ".join(kept) + text[match.end(2):]

    # The nets stay, so that the cells that drove the ports still link.
    for name in names:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?" + re.escape(name) + r"\s*;)", re.M)
        text, count = declaration.subn(r"\1wire\2", text)
        if count != 1:
            sys.exit(f"drop_port: no single output declaration of {name}")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("netlist")
    parser.add_argument("output")
    arguments = parser.parse_args()

    with open(arguments.netlist) as source:
        text = source.read()
    with open(arguments.output, "w") as target:
        target.write(drop_ports(text, arguments.top, arguments.port))


if __name__ == "__main__":
    main()
