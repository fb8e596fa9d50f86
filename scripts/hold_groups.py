#!/usr/bin/env python3
"""Sort the hold buffers of one level by the path group they pad, from scripts/hold_paths.tcl."""

import argparse
import collections
import json
import re
import statistics
import sys

WARNINGS = set()


def read_checks(path):
    """Every check in a file of one or more concatenated JSON reports."""
    text = open(path).read()
    decoder = json.JSONDecoder()
    checks = []
    position = 0
    while True:
        while position < len(text) and text[position].isspace():
            position += 1
        if position >= len(text):
            return checks
        # The timer's warnings land in the same file.
        if text.startswith("[WARNING", position):
            end = text.find("\n", position)
            warning = text[position:end]
            if warning not in WARNINGS:
                WARNINGS.add(warning)
                print(f"hold_groups: {path}: {warning}", file=sys.stderr)
            position = end
            continue
        report, position = decoder.raw_decode(text, position)
        checks.extend(report["checks"])


def port_group(port):
    if port.startswith("pkt"):
        return "packet inputs"
    if re.match(r"wb_\w+_data", port):
        return "write-back data"
    if re.match(r"wb_\w+_(valid|tag)", port):
        return "write-back valids and tags"
    if port.startswith("ctl_"):
        return "lane selects and controls"
    if port.startswith("scan_in"):
        return "scan"
    if port.startswith("mbist") or port.startswith("rst_n"):
        return "BIST and reset inputs"
    if port in ("test_mode", "scan_en"):
        return "test pins"
    if port.startswith("ring"):
        return "ring inputs"
    return "other inputs"


def classify(check, level):
    start = check["startpoint"]
    end = check["endpoint"]
    end_instance, _, end_pin = end.rpartition("/")
    if check["path_group"] == "asynchronous":
        return "reset removal"
    if "/" not in start:
        return port_group(start)
    if "/" not in end:
        return "outputs"
    if end_pin in ("SI",):
        return "scan"
    if end_pin in ("SE",):
        return "test pins"
    if level == "isu_lane" and ".u_macro" in end_instance:
        return "macro inputs"
    if level == "isu" and re.match(r"u_lane\d+$", end_instance):
        if end_pin.startswith("ctl_"):
            return "lane selects and controls"
        if end_pin.startswith("scan_in"):
            return "scan"
        return "lane pins, other"
    return "register to register"


def hold_span(check):
    """Hold buffers on the data path and the delay from the first one's input to the last one's output."""
    pins = check["source_path"]
    names = []
    first = last = None
    for pin in pins:
        instance = pin["instance"]
        if not instance.startswith("hold"):
            continue
        if pin["pin"].endswith("/A") and first is None:
            first = pin["arrival"]
        if pin["pin"].endswith("/Y"):
            last = pin["arrival"]
            names.append(instance)
    if not names:
        return [], 0.0
    if first is None or last is None:
        raise SystemExit(f"hold_groups: broken hold chain on the path to {check['endpoint']}")
    return names, (last - first) * 1e12


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--level", required=True, choices=["isu", "isu_lane"])
    parser.add_argument("--buffers", type=int, required=True, help="hold buffers in the final DEF")
    parser.add_argument("--json", required=True)
    parser.add_argument("--stage", action="append", default=[],
                        help="LABEL=FILE, the hold buffers present after a stage, in stage order")
    arguments = parser.parse_args()

    checks = read_checks(f"{arguments.folder}/endpoints.json")
    through = read_checks(f"{arguments.folder}/through.json")
    clocks = {}
    for line in open(f"{arguments.folder}/clock_pins.txt"):
        name, cell, early, late = line.split()
        clocks[name.rpartition("/")[0]] = (float(early), float(late), cell)
    registers = [(early + late) / 2 for early, late, cell in clocks.values() if "fakeregfile" not in cell
                 and "ICG" not in cell and cell != "isu_lane"]
    mean = statistics.mean(registers)

    # Each buffer goes to the path through it that would miss hold by most without its chain.
    owner = {}
    paths = []
    for check in checks + through:
        names, removed = hold_span(check)
        slack = check["slack"] * 1e12
        entry = {
            "group": classify(check, arguments.level),
            "start": check["startpoint"],
            "end": check["endpoint"],
            "slack": slack,
            "removed": removed,
            "bare": slack - removed,
            "buffers": names,
            "launch": check["source_path"][0]["arrival"] * 1e12,
            "capture": check["target_clock_path"][-1]["arrival"] * 1e12 if check["target_clock_path"] else None,
            "margin": check["margin"] * 1e12,
            "crpr": check["crpr"] * 1e12,
            "arrival": check["data_arrival_time"] * 1e12,
        }
        start_instance = entry["start"].rpartition("/")[0]
        if start_instance in clocks:
            entry["launch"] = clocks[start_instance][0]
        paths.append(entry)
        for name in names:
            if name not in owner or entry["bare"] < owner[name]["bare"]:
                owner[name] = entry
    if len(owner) != arguments.buffers:
        print(f"hold_groups: {len(owner)} hold buffers on timed paths, {arguments.buffers} in the DEF", file=sys.stderr)
        sys.exit(1)

    # Stage that first holds each buffer
    inserted = {}
    labels = []
    for stage in arguments.stage:
        label, _, file = stage.partition("=")
        labels.append(label)
        for name in open(file).read().split():
            inserted.setdefault(name, label)
    if labels and not set(owner) <= set(inserted):
        print("hold_groups: hold buffers of the layout missing from every stage list", file=sys.stderr)
        sys.exit(1)
    if labels:
        print(f"hold buffers inserted and later removed: {len(set(inserted) - set(owner))}")

    groups = collections.defaultdict(lambda: {"buffers": 0, "paths": {}, "stages": collections.Counter()})
    for name, entry in owner.items():
        group = groups[entry["group"]]
        group["buffers"] += 1
        if labels:
            group["stages"][inserted[name]] += 1
        group["paths"][entry["end"]] = entry
    rows = []
    for name, group in sorted(groups.items(), key=lambda item: -item[1]["buffers"]):
        padded = list(group["paths"].values())
        worst = min(padded, key=lambda entry: entry["bare"])
        bare = sorted(entry["bare"] for entry in padded)
        row = {
            "group": name,
            "buffers": group["buffers"],
            "endpoints": len(padded),
            "buffers_per_endpoint": group["buffers"] / len(padded),
            "chain_delay_mean": statistics.mean(entry["removed"] for entry in padded),
            "slack_min": min(entry["slack"] for entry in padded),
            "bare_min": bare[0],
            "bare_median": statistics.median(bare),
            "worst": worst,
            "stages": {label: group["stages"][label] for label in labels},
        }
        rows.append(row)
        print(f"{name:28s} {row['buffers']:6d} buffers {row['endpoints']:6d} endpoints "
              f"{row['buffers_per_endpoint']:4.1f}/endpoint chain {row['chain_delay_mean']:5.1f} ps "
              f"slack {row['slack_min']:6.1f} bare min {row['bare_min']:7.1f} median {row['bare_median']:7.1f}")
        if labels:
            print("    by stage: " + ", ".join(f"{label} {count}" for label, count in row["stages"].items()))
        print(f"    worst: {worst['start']} -> {worst['end']}: launch {worst['launch']:.1f} capture "
              f"{worst['capture']:.1f} hold {worst['margin']:.1f} crpr {worst['crpr']:.1f} arrival {worst['arrival']:.1f} "
              f"slack {worst['slack']:.1f} chain {len(worst['buffers'])} x {worst['removed']:.1f} ps")
    print(f"mean register clock arrival {mean:.1f} ps over {len(registers)} registers")

    # Clock tree depth, cells from the clock port to each capturing clock pin
    depths = {}
    for check in checks:
        path = check["target_clock_path"]
        if not path:
            continue
        stages = sum(1 for pin in path if pin["pin"].endswith(("/Y", "/GCLK")))
        depths[path[-1]["pin"]] = stages
    counts = collections.Counter(depths.values())
    print("clock depth: " + ", ".join(f"{depth} levels {count}" for depth, count in sorted(counts.items())))
    json.dump({"mean": mean, "rows": rows, "owners": {name: entry["group"] for name, entry in owner.items()}},
              open(arguments.json, "w"), indent=1)


if __name__ == "__main__":
    main()
