#!/usr/bin/env python3
"""Copies a netlist with some output ports of its top turned into wires, for equivalence."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    text = open(args.netlist, encoding="utf-8").read()
    for port in args.port:
        text, listed = re.subn(r"^\s+%s,\n" % re.escape(port), "", text, count=1, flags=re.M)
        text, declared = re.subn(r"^ output (\[\d+:\d+\] )?%s;$" % re.escape(port), r" wire \1%s;" % port, text,
                                 count=1, flags=re.M)
        if listed != 1 or declared != 1:
            sys.exit(f"equiv_netlist: output {port} not found in {args.netlist}")
    with open(args.output, "w", encoding="utf-8") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
