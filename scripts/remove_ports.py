#!/usr/bin/env python3
# ==============================================================================
# remove_ports.py
# Copy of a netlist with top outputs turned into wires
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(
        description="Writes NETLIST to standard output with the named outputs of TOP taken off its port "
                    "list and declared as wires, so that their logic stays and nothing outside sees them.")
    parser.add_argument("netlist")
    parser.add_argument("top")
    parser.add_argument("ports", nargs="+")
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    header = re.search(r"^\s*module\s+" + re.escape(args.top) + r"\s*\((.*?)\)\s*;", text, re.M | re.S)
    if not header:
        print(f"remove_ports: no non-ANSI header of module {args.top} in {args.netlist}", file=sys.stderr)
        return 1
    end = re.compile(r"^\s*endmodule\b", re.M).search(text, header.end())
    if not end:
        print(f"remove_ports: module {args.top} has no endmodule", file=sys.stderr)
        return 1

    names = [name.strip() for name in header.group(1).split(",")]
    body = text[header.end():end.start()]
    for port in args.ports:
        if port not in names:
            print(f"remove_ports: {args.top} has no port {port}", file=sys.stderr)
            return 1
        names.remove(port)
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        if not declaration.search(body):
            print(f"remove_ports: {port} is no output of {args.top}", file=sys.stderr)
            return 1
        wire = re.compile(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;", re.M)
        if wire.search(body):
            body = declaration.sub("", body)
        else:
            body = declaration.sub(lambda found: f"{found.group(1)}wire{found.group(2).replace('wire', '', 1)}{port};", body)

    new_header = f"module {args.top}({', '.join(names)});"
    sys.stdout.write(text[:header.start()] + "\n" + new_header + body + text[end.start():])
    return 0


if __name__ == "__main__":
    sys.exit(main())
