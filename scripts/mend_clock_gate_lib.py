#!/usr/bin/env python3
"""Copy of a kit Liberty file in which a clock gate held open passes both clock edges."""
import argparse
import gzip
import re

# The kit's integrated clock gates give the falling clock arc a condition on ENA and SE.
# With SE held at 1 by case analysis, static timing then drops the rising edge at GCLK and
# leaves every register behind the gate untimed. Without the condition the arc is always on.
CONDITION = re.compile(r'(timing_type\s*:\s*combinational_fall;\s*)when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)";\s*')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    opener = gzip.open if args.lib.endswith(".gz") else open
    with opener(args.lib, "rt") as source:
        text = source.read()
    text, count = CONDITION.subn(r"\1", text)
    if not count:
        raise SystemExit(f"{args.lib}: no clock gate arc with the condition")
    with open(args.output, "w") as output:
        output.write(text)
    print(f"mend_clock_gate_lib: {args.lib}: {count} clock gate arcs")


if __name__ == "__main__":
    main()
