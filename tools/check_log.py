#!/usr/bin/env python3
"""Fails on layout-tool messages that leave a run untrusted."""
import re
import sys

# a query in the constraints that matched nothing, or an exception that does nothing
UNMATCHED = re.compile(r"\[WARNING STA-(0349|0351|0354|0361|0363|0366|0471)\]")
# any error message
ERROR = re.compile(r"\[ERROR [A-Z]+-\d+\]")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_log.py LOG")
    path = sys.argv[1]
    try:
        lines = open(path, encoding="utf-8", errors="replace").read().splitlines()
    except OSError as error:
        sys.exit(f"check_log: {error}")
    if not lines:
        sys.exit(f"check_log: {path} is empty")
    faults = [line for line in lines if UNMATCHED.search(line) or ERROR.search(line)]
    for line in faults:
        print(f"{path}: {line}")
    if faults:
        sys.exit(f"check_log: {len(faults)} message(s) in {path} fail the run")
    print(f"check_log: {path} clean")


if __name__ == "__main__":
    main()
