#!/usr/bin/env python3
"""Lane port arrivals of the 4:1 derivative, scaled from release 2.0's flat timing at 983.04 MHz."""

import argparse
import json
import math
import os
import re
import sys

MODES = ("func", "bist", "shift")
CORNERS = ("slow", "fast")
PERIOD_PS = 1017.2

# Derivative outline
DERIVATIVE_ORIGINS = (0.0, 76.032, 152.064, 228.096, 312.960, 388.992, 465.024, 541.056)
DERIVATIVE_LANE_HEIGHT = 72.9
DERIVATIVE_NORTH = 619.92
DERIVATIVE_COLUMN_TOP = DERIVATIVE_ORIGINS[-1] + DERIVATIVE_LANE_HEIGHT

# Pin groups of the plan's budget table, in its order: name, direction, pattern, source of the wire
GROUPS = (
    ("ctl_sel*", "input", r"ctl_sel\[\d+\]", "middle"),
    ("ctl_rd_*", "input", r"ctl_rd_\w+\[\d+\]", "middle"),
    ("mbist_* inputs", "input", r"mbist_(active|clear|write|read|addr\[\d+\]|data\[\d+\])", "u_control.u_mbist"),
    ("rst_n", "input", r"rst_n", "u_control.u_core_reset"),
    ("mbist_fail*", "output", r"mbist_fail\[\d+\]", "u_control.u_mbist"),
    ("wb_*_data*", "input", r"wb_\w+_data\[\d+\]", None),
    ("wb_*_valid", "input", r"wb_\w+_valid", "middle"),
    ("wb_*_tag*", "input", r"wb_\w+_tag\[\d+\]", "middle"),
    ("opnd_*", "output", r"opnd_\w+\[\d+\]", None),
    ("scan_in*", "input", r"scan_in\[\d+\]", "ports"),
    ("scan_out*", "output", r"scan_out\[\d+\]", "ports"),
)

ROW = re.compile(r"^(u_lane[0-7]) (\S+) (input|output) (-?\d+\.\d) (-?\d+\.\d) (-?\d+\.\d) (-?\d+\.\d) (ok|MISS)$")


def fail(message):
    sys.exit(f"derive_budgets: {message}")


def read_text(path):
    if not os.path.isfile(path):
        fail(f"no {path}")
    try:
        with open(path, encoding="utf-8") as handle:
            return handle.read()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read {path}: {error}")


def group_of(port, direction):
    for name, group_direction, pattern, _ in GROUPS:
        if direction == group_direction and re.fullmatch(pattern, port):
            return name
    fail(f"port {port} ({direction}) belongs to no budget group")


def read_table(directory, mode, corner):
    stem = os.path.join(directory, f"{mode}.{corner}")
    log = read_text(stem + ".log")
    if not re.search(r"^flat_timing: PASS$", log, re.M):
        fail(f"{stem}.log has no passing flat timing")
    periods = {float(value) for value in re.findall(r"^\s+(\d+\.\d)\s+\d+\.\d\s+clock clk \(rise edge\)$", log, re.M)}
    periods.discard(0.0)
    expected = 10000.0 if mode == "shift" else PERIOD_PS
    if periods != {expected}:
        fail(f"{stem}.log times clk at {sorted(periods)} ps, not {expected} ps")
    summary = re.search(r"^flat_timing: lane budgets: (\d+) pins of 8 lanes checked, (\d+) missed", log, re.M)
    if not summary:
        fail(f"{stem}.log has no lane budget summary")

    path = stem + ".lane_budgets.txt"
    lines = read_text(path).splitlines()
    header = f"# scripts/flat_timing.tcl, mode {mode}, corner {corner}:"
    if not lines or not lines[0].startswith(header):
        fail(f"{path}: the first line is not the header of mode {mode}, corner {corner}")
    table = {}
    count = 0
    for number, line in enumerate(lines, 1):
        if line.startswith("#"):
            continue
        match = ROW.match(line)
        if not match:
            fail(f"{path}:{number}: cannot parse: {line}")
        lane, port, direction, earliest, low, latest, high, _ = match.groups()
        group = group_of(port, direction)
        entry = table.setdefault(group, {"budget": (float(low), float(high)), "lanes": {}})
        if entry["budget"] != (float(low), float(high)):
            fail(f"{path}:{number}: {port} has budgets {low} and {high}, unlike the rest of {group}")
        early, late = entry["lanes"].get(lane, (math.inf, -math.inf))
        entry["lanes"][lane] = (min(early, float(earliest)), max(late, float(latest)))
        count += 1
    if count != int(summary.group(1)):
        fail(f"{path} holds {count} pins, its log checked {summary.group(1)}")
    for group, entry in table.items():
        if len(entry["lanes"]) != 8:
            fail(f"{path}: {group} is timed at {len(entry['lanes'])} lanes, not 8")
    return table


def register_heights(path, prefixes):
    """Mean height of each prefix's registers in a placed DEF, in um."""
    component = re.compile(r"^\s*- (\S+) \S+ .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
    register = re.compile(r"\$_DFFE?_[A-Z0-9]+_$")
    heights = {prefix: [] for prefix in prefixes}
    units = None
    inside = False
    if not os.path.isfile(path):
        fail(f"no {path}")
    with open(path, encoding="utf-8", errors="replace") as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                match = component.match(line)
                if not match:
                    continue
                name, _, y = match.groups()
                for prefix in prefixes:
                    if name.startswith(prefix + ".") and register.search(name):
                        heights[prefix].append(float(y))
    if units is None or not inside:
        fail(f"cannot parse {path}: no units or no components")
    for prefix, values in heights.items():
        if not values:
            fail(f"{path} places no register of {prefix}")
    return {prefix: sum(values) / len(values) / units for prefix, values in heights.items()}


def release_geometry(outline_path, def_path):
    try:
        outline = json.loads(read_text(outline_path))
        height = float(outline["lane_size"][1])
        origins = {lane["name"]: float(lane["y"]) for lane in outline["lanes"]}
        middle = outline["middle_channel"]
        north = float(outline["die"][3])
        middle_y = (float(middle[1]) + float(middle[3])) / 2.0
    except (ValueError, KeyError, IndexError, TypeError) as error:
        fail(f"cannot parse {outline_path}: {error}")
    if sorted(origins) != [f"u_lane{index}" for index in range(8)]:
        fail(f"{outline_path} does not place u_lane0 to u_lane7")
    sources = {"middle": middle_y, "ports": north}
    sources.update(register_heights(def_path, [group[3] for group in GROUPS if group[3] and group[3].startswith("u_")]))
    centres = [origins[f"u_lane{index}"] + height / 2.0 for index in range(8)]
    return centres, sources


def derivative_geometry(controller):
    centres = [origin + DERIVATIVE_LANE_HEIGHT / 2.0 for origin in DERIVATIVE_ORIGINS]
    middle_y = (DERIVATIVE_ORIGINS[3] + DERIVATIVE_LANE_HEIGHT + DERIVATIVE_ORIGINS[4]) / 2.0
    sources = {"middle": middle_y, "ports": DERIVATIVE_NORTH}
    for group in GROUPS:
        if group[3] and group[3].startswith("u_"):
            sources[group[3]] = controller
    return centres, sources


def distances(geometry, source):
    centres, sources = geometry
    return [abs(centre - sources[source]) for centre in centres]


def fit(xs, ys):
    count = len(xs)
    mean_x = sum(xs) / count
    mean_y = sum(ys) / count
    sxx = sum((x - mean_x) ** 2 for x in xs)
    sxy = sum((x - mean_x) * (y - mean_y) for x, y in zip(xs, ys))
    syy = sum((y - mean_y) ** 2 for y in ys)
    slope = sxy / sxx
    intercept = mean_y - slope * mean_x
    residuals = [y - (intercept + slope * x) for x, y in zip(xs, ys)]
    r_squared = 1.0 - sum(r * r for r in residuals) / syy if syy > 0 else 1.0
    return slope, r_squared, max(abs(r) for r in residuals)


def scale(values, source, release, derivative, pick):
    old = distances(release, source)
    new = distances(derivative, source)
    slope, r_squared, residual = fit(old, values)
    scaled = [value + slope * (after - before) for value, before, after in zip(values, old, new)]
    return pick(scaled), slope, r_squared, residual


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flat", required=True,
                        help="release 2.0's flat timing at 983.04 MHz")
    parser.add_argument("--outline", required=True,
                        help="release 2.0's outline")
    parser.add_argument("--def", dest="def_path", required=True,
                        help="release 2.0's placed top, for the BIST controller and reset synchroniser")
    parser.add_argument("--controller", type=float, default=DERIVATIVE_COLUMN_TOP,
                        help="height of the derivative's BIST controller and reset synchroniser, um")
    parser.add_argument("--lanes", action="store_true", help="print every lane's figures")
    arguments = parser.parse_args()

    release = release_geometry(arguments.outline, arguments.def_path)
    derivative = derivative_geometry(arguments.controller)
    lanes = [f"u_lane{index}" for index in range(8)]
    for label, (centres, sources) in (("release 2.0", release), ("derivative", derivative)):
        print(f"{label}: lane centres {', '.join(f'{y:.2f}' for y in centres)} um")
        print(f"{label}: sources " + ", ".join(f"{name} {y:.2f} um" for name, y in sources.items()))
    print()

    # Every mode and corner
    tables = {(mode, corner): read_table(arguments.flat, mode, corner) for mode in MODES for corner in CORNERS}
    results = {}
    print("group            mode  corner side      release  lane     ps/um    r2   resid  derivative  budget  margin")
    for (mode, corner), table in tables.items():
        for name, direction, _, source in GROUPS:
            if name not in table:
                continue
            entry = table[name]
            low, high = entry["budget"]
            for side, index, pick in (("latest", 1, max), ("earliest", 0, min)):
                values = [entry["lanes"][lane][index] for lane in lanes]
                observed = pick(values)
                lane = lanes[values.index(observed)]
                if source:
                    expected, slope, r_squared, residual = scale(values, source, release, derivative, pick)
                    slope_text = f"{slope:+7.3f} {r_squared:5.2f} {residual:6.1f}"
                else:
                    expected, slope, r_squared, residual = observed, None, None, None
                    slope_text = f"{'-':>7} {'-':>5} {'-':>6}"
                budget = high if side == "latest" else low
                margin = budget - expected if side == "latest" else expected - budget
                results.setdefault((name, side), []).append(
                    (round(margin, 1), corner, mode, observed, lane, slope, r_squared, expected, budget))
                print(f"{name:16} {mode:5} {corner:6} {side:8} {observed:8.1f}  {lane:8} {slope_text} "
                      f"{expected:10.1f} {budget:7.1f} {margin:7.1f}")
                if arguments.lanes:
                    print("    " + " ".join(f"{value:7.1f}" for value in values))
    print()

    # Worst over the modes and corners
    print("group            dir    side     release lane     at                ps/um   r2  derivative budget margin")
    for name, direction, _, _ in GROUPS:
        if (name, "latest") not in results:
            print(f"{name:16} {direction:6} idle in every mode")
            continue
        for side in ("latest", "earliest"):
            rows = results[(name, side)]
            worst = min(rows)
            margin, corner, _, observed, lane, slope, r_squared, expected, budget = worst
            modes = ",".join(row[2] for row in rows if row[:2] == worst[:2])
            slope_text = f"{slope:+.3f} {r_squared:4.2f}" if slope is not None else f"{'-':>6} {'-':>4}"
            print(f"{name:16} {direction:6} {side:8} {observed:7.1f} {lane:8} {modes + ' ' + corner:17} "
                  f"{slope_text:11} {expected:9.1f} {budget:6.1f} {margin:6.1f}")
    print()

    # Highest place for the BIST controller and reset synchroniser that keeps 10 ps of every latest budget
    height = None
    for step in range(int(DERIVATIVE_COLUMN_TOP * 10), 0, -1):
        trial = derivative_geometry(step / 10.0)
        kept = True
        for table in tables.values():
            for name, _, _, source in GROUPS:
                if name in table and source and source.startswith("u_"):
                    values = [table[name]["lanes"][lane][1] for lane in lanes]
                    if table[name]["budget"][1] - scale(values, source, release, trial, max)[0] < 10.0:
                        kept = False
        if kept:
            height = step / 10.0
            break
    if height is None:
        print("derivative: no height of the BIST controller keeps 10 ps of its latest budgets")
    else:
        print(f"derivative: the BIST controller and reset synchroniser keep 10 ps of every latest budget "
              f"up to {height:.1f} um")


if __name__ == "__main__":
    main()
