#!/usr/bin/env python3
"""Merge the per mode and corner CSV files of scripts/timing_classes.tcl into one RST grid table."""

import argparse
import csv
import sys

COLUMNS = [
    "design", "core_period_ps", "mode", "corner", "check", "class", "endpoints", "failing", "worst_slack_ps",
    "tns_ps", "startpoint", "endpoint", "through", "data_arrival_ps", "launch_latency_ps", "capture_latency_ps",
    "crpr_ps", "capture_clock_levels",
]
MODES = ["func", "bist", "shift"]
CORNERS = ["SS", "TT", "FF"]
CHECKS = {"max": "setup", "min": "hold"}


def literal(name):
    return f"``{name}``" if name else ""


def column(key):
    return lambda row: row[key]


# table columns: heading and cell; the worst path's names go last, with --paths
FIGURES = [
    ("Class", column("class")), ("Endpoints", column("endpoints")), ("Failing", column("failing")),
    ("WNS (ps)", column("worst_slack_ps")), ("TNS (ps)", column("tns_ps")), ("Arrival (ps)", column("data_arrival_ps")),
    ("Launch clock (ps)", column("launch_latency_ps")), ("Capture clock (ps)", column("capture_latency_ps")),
    ("CRPR (ps)", column("crpr_ps")), ("Clock levels", column("capture_clock_levels")),
]
PATHS = [
    ("Startpoint", lambda row: literal(row["startpoint"])), ("Endpoint", lambda row: literal(row["endpoint"])),
    ("Lane pin", lambda row: literal(row["through"])),
]


def read_rows(paths):
    rows = []
    seen = set()
    for path in paths:
        with open(path, newline="") as source:
            reader = csv.DictReader(source)
            if reader.fieldnames != COLUMNS:
                raise SystemExit(f"{path}: columns {reader.fieldnames}, expected {COLUMNS}")
            found = list(reader)
        if not found:
            raise SystemExit(f"{path}: no class")
        for number, row in enumerate(found, start=2):
            if row["check"] not in CHECKS or not row["endpoints"].isdigit():
                raise SystemExit(f"{path}, line {number}: not read: {row}")
            key = tuple(row[name] for name in ("design", "core_period_ps", "mode", "corner", "check", "class"))
            if key in seen:
                raise SystemExit(f"{path}, line {number}: {' '.join(key)} given twice")
            seen.add(key)
            row["order"] = number
        rows.extend(found)
    return rows


def rank(values, value):
    return values.index(value) if value in values else len(values)


def grid(headings, lines):
    widths = [max(len(text) for text in column) for column in zip(headings, *lines)]
    rule = "+" + "+".join("-" * (width + 2) for width in widths) + "+"
    double = rule.replace("-", "=")

    def cells(texts):
        return "| " + " | ".join(text.ljust(width) for text, width in zip(texts, widths)) + " |"

    out = [rule, cells(headings), double]
    for line in lines:
        out += [cells(line), rule]
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("csv", nargs="+", help="files written by scripts/timing_classes.tcl")
    parser.add_argument("--paths", action="store_true", help="add the startpoint, endpoint and lane pin of each worst path")
    parser.add_argument("--output", help="RST file to write, standard output if not given")
    args = parser.parse_args()

    rows = read_rows(args.csv)
    rows.sort(key=lambda row: (row["design"], float(row["core_period_ps"]), rank(MODES, row["mode"]),
                               rank(CORNERS, row["corner"]), row["check"] != "max", row["order"]))

    # The grade's period gets a column only when the files hold more than one.
    columns = [("Design", lambda row: literal(row["design"]))]
    if len({row["core_period_ps"] for row in rows}) > 1:
        columns.append(("Period (ps)", column("core_period_ps")))
    columns += [("Mode", column("mode")), ("Corner", column("corner")), ("Check", lambda row: CHECKS[row["check"]])]
    columns += FIGURES + (PATHS if args.paths else [])

    lines = [[cell(row) for heading, cell in columns] for row in rows]
    text = grid([heading for heading, cell in columns], lines)

    if args.output:
        with open(args.output, "w") as output:
            output.write(text)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
