#!/usr/bin/env python3
"""The flow's KLayout deck on a whole GDS, in windows and rule groups, merged to one count per rule."""
import argparse
import hashlib
import json
import math
import os
import re
import signal
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import klayout.db as db

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
DECK = FLOW_HOME / "platforms/asap7/drc/asap7.lydrc"
FINISHED = "drc_deck: part finished"

# Each window reads every shape that touches its core grown by the group's border, whole, so
# a marker is exact when its rule looks no further than the border. The widest reach outside
# the latch-up rule is M8.W.5 and M9.W.5 (two sizings by 1 um); the latch-up rule grows
# devices by 30 um to find a tap. The grid rules look at single vertices.
BORDER_UM = {"rules": 3.0, "latchup": 32.0, "grid": 1.0}

# settings of the installed deck that the run-time copy replaces
SETTINGS = re.compile(r"^(deep|flat|threads\(.*\)|tiles\(.*\)|tile_borders\(.*\)|no_borders|verbose\(.*\))$")
SOURCE_BLOCKS = (re.compile(r"^if \$in_gds$"), re.compile(r"^if \$report_file$"))


def fail(message, status=2):
    print(f"drc_deck: {message}", file=sys.stderr)
    sys.exit(status)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# run-time copy of the deck

def split_deck(text):
    """(constants, preamble, sections, grid block, all_drawing names) of the installed deck's text."""
    lines = text.splitlines()
    try:
        layers_at = lines.index("# layers definitions")
        drc_at = lines.index('info("DRC section")')
        grid_at = next(at for at, line in enumerate(lines) if line.strip() == "if OFFGRID")
    except (ValueError, StopIteration):
        fail(f"{DECK} no longer has the layer, DRC and grid sections that this script splits")

    constants, skipped = [], 0
    header = lines[:layers_at]
    at = 0
    while at < len(header):
        line = header[at].strip()
        if any(block.match(line) for block in SOURCE_BLOCKS):
            while header[at].strip() != "end":
                at += 1
        elif re.match(r"^[A-Z_]+ = \w+", line):
            constants.append(line.split("#")[0].strip())
        elif SETTINGS.match(line):
            skipped += 1
        elif line and not line.startswith("#"):
            fail(f"unknown line in the deck's settings: {line}")
        at += 1
    if skipped < 4:
        fail(f"the deck's settings hold {skipped} of the run settings (deep, tiles, borders, threads)")

    body = lines[layers_at:grid_at]
    inputs = sum(bool(re.search(r"= input\(\d+, *\d+\)", line)) for line in body)
    if inputs < 30:
        fail(f"the deck defines {inputs} input layers")
    body = [re.sub(r"= input\(", "= window_input(", line) for line in body]

    first_section = next(at for at, line in enumerate(body) if at > drc_at - layers_at and re.match(r"^###\s+\S", line))
    preamble, sections, name = body[:first_section], {}, None
    for line in body[first_section:]:
        title = re.match(r"^###\s+(\S.*)$", line)
        if title:
            name = re.sub(r"\W+", "_", title.group(1).strip()).strip("_")
            if name in sections:
                fail(f"the deck has two sections {name}")
            sections[name] = []
        sections[name].append(line)

    grid = lines[grid_at:]
    drawing = re.search(r"all_drawing = \[([^\]]*)\]", "\n".join(grid))
    if not drawing:
        fail("the deck's grid section has no all_drawing list")
    names = [each.strip().lstrip(":") for each in drawing.group(1).split(",") if each.strip()]
    return constants, preamble, sections, grid, names


def group_bodies(text, by_section):
    """{group: (lines, settings)}: the latch-up rule and the grid section stand apart from the rest."""
    constants, preamble, sections, grid, drawing = split_deck(text)
    latchup = [line for line in sections.get("ACTIVE", []) if 'output("ACTIVE.LUP.1"' in line]
    if len(latchup) != 2:
        fail(f"the deck's ACTIVE section holds {len(latchup)} ACTIVE.LUP.1 checks, not 2")
    rules = {name: [line for line in lines if line not in latchup] for name, lines in sections.items()}
    # KLayout merges the 30 um growth of every device in one pass, and on a whole block that
    # pass runs for hours. The run-time copy merges the grown devices in small groups first,
    # which gives the same polygons.
    latchup = [line.replace(".sized(30.um).not_interacting(", ".sized(30.um).merged_in_pieces.not_interacting(")
               for line in latchup]
    if sum("merged_in_pieces" in line for line in latchup) != 2:
        fail("the deck's ACTIVE.LUP.1 checks no longer grow devices by 30 um before looking for taps")
    groups = {}
    if by_section:
        for name, lines in rules.items():
            groups[f"rules-{name}"] = lines
    else:
        groups["rules"] = [line for lines in rules.values() for line in lines]
    groups["latchup"] = latchup
    groups["grid"] = grid
    decks = {}
    for name, lines in groups.items():
        grid_on = name == "grid"
        settings = [re.sub(r"^OFFGRID = \w+", f"OFFGRID = {'true' if grid_on else 'false'}", line) for line in constants]
        decks[name] = (preamble + lines, settings)
    return decks, drawing


# Helpers of the run-time copy: each window reads the shapes that touch its search box whole,
# so that no cut edge makes a marker.
RUBY_HELPERS = r"""
$search_box = $search && RBA::DBox::new(*$search.split(",").collect { |value| value.to_f })

def window_input(layer, datatype)
  return input(layer, datatype) unless $search_box
  layout = source.layout
  region = RBA::Region::new
  index = layout.find_layer(layer, datatype)
  if index
    region.insert(RBA::RecursiveShapeIterator::new(layout, source.cell_obj, index, $search_box.to_itype(layout.dbu), false))
  end
  # The GDS carries net names as properties, which the deck's own input leaves out and
  # which would keep the shapes of different nets from merging.
  region.remove_properties
  DRC::DRCLayer::new(self, region)
end

# union of many overlapping polygons, in groups of neighbours and then of neighbouring groups
class DRC::DRCLayer
  def merged_in_pieces(step = 2.0)
    grid = (step / @engine.dbu).round
    groups = {}
    self.data.each do |polygon|
      centre = polygon.bbox.center
      (groups[[centre.x.div(grid), centre.y.div(grid)]] ||= RBA::Region::new).insert(polygon)
    end
    left = groups.keys.collect { |key| key[0] }.min || 0
    bottom = groups.keys.collect { |key| key[1] }.min || 0
    groups = groups.collect { |(column, row), region| [[column - left, row - bottom], region] }.to_h
    while groups.size > 1
      joined = {}
      groups.each { |(column, row), region| (joined[[column >> 1, row >> 1]] ||= RBA::Region::new).insert(region.merged) }
      groups = joined
    end
    DRC::DRCLayer::new(@engine, groups.empty? ? RBA::Region::new : groups.values.first.merged)
  end
end
"""


def run_time_deck(group, lines, settings):
    head = [f"# Run-time copy of {DECK}, rule group {group}, written by scripts/drc_deck.py",
            "source($in_gds, $top_cell)", f'report("ASAP7 DRC runset, {group}", $report_file)', "flat",
            "threads(1)", "verbose(true)"]
    return "\n".join(head + [RUBY_HELPERS] + settings + [""] + lines) + f'\n\nputs "{FINISHED}"\n'


def ruby_strings(text, at):
    """The string arguments of a call that opens at text[at], each joined from adjacent literals."""
    arguments, current, depth = [], None, 1
    while depth and at < len(text):
        char = text[at]
        if char == '"':
            end = at + 1
            while text[end] != '"':
                end += 2 if text[end] == "\\" else 1
            current = (current or "") + text[at + 1:end]
            at = end + 1
            continue
        if char == "(":
            depth += 1
        elif char == ")":
            depth -= 1
        elif char == "," and depth == 1:
            arguments.append(current)
            current = None
        at += 1
    arguments.append(current)
    return arguments


def rule_key(name, description=""):
    """The rule a category stands for. The deck leaves one name blank and runs a few names into their text."""
    name = (name.strip() or description.strip()).split(" : ")[0].strip()
    half = len(name) // 2
    if len(name) % 2 == 0 and name[:half] == name[half:]:
        name = name[:half]
    return name


def expected_rules(lines, drawing):
    """Rule names that a group's outputs make, with the grid section's names expanded for each layer."""
    text, names = "\n".join(line for line in lines if not line.lstrip().startswith("#")), set()
    for match in re.finditer(r"\.output\(", text):
        arguments = ruby_strings(text, match.end())
        name, description = (arguments + [None])[:2]
        if name is None:
            fail(f"an output of the deck has no literal name: {text[match.start():match.start() + 80]}")
        for layer in (drawing if "#{dwg}" in name else [None]):
            expanded = name.replace("#{dwg}", layer or "").replace("#{'%.12g' % grid}", "0.001")
            if "#{" in expanded:
                fail(f"an output name of the deck can't be expanded: {name}")
            names.add(rule_key(expanded, description or ""))
    return sorted(names)


# plan

def windows(box, size):
    """Cores of a grid of windows of at most size um over box, as (x0, y0, x1, y1)."""
    columns, rows = (max(1, math.ceil(extent / size)) for extent in (box.width(), box.height()))
    xs = [box.left + box.width() * column / columns for column in range(columns + 1)]
    ys = [box.bottom + box.height() * row / rows for row in range(rows + 1)]
    return [(round(xs[column], 4), round(ys[row], 4), round(xs[column + 1], 4), round(ys[row + 1], 4), column, row,
             columns, rows) for row in range(rows) for column in range(columns)]


def make_plan(args, work):
    gds = Path(args.gds).resolve()
    if not gds.is_file():
        fail(f"no GDS at {gds}")
    layout = db.Layout()
    layout.read(str(gds))
    top = layout.cell(args.top)
    if top is None:
        fail(f"{gds} has no cell {args.top}")
    box = top.dbbox()
    if box.empty():
        fail(f"cell {args.top} of {gds} is empty")

    text = ElementTree.parse(DECK).findtext("text")
    if not text:
        fail(f"{DECK} holds no deck text")
    decks, drawing = group_bodies(text, args.split == "rule")
    groups, texts = {}, {}
    for group, (lines, settings) in decks.items():
        texts[group] = run_time_deck(group, lines, settings)
        size = {"latchup": args.latchup_window}.get(group, args.window) if args.mode == "tiled" else 0
        groups[group] = {"deck": str(work / "decks" / f"{group}.drc"),
                         "deck_sha256": hashlib.sha256(texts[group].encode()).hexdigest(),
                         "border": BORDER_UM[group.split("-")[0]], "window": size, "rules": expected_rules(lines, drawing)}

    gds_sha256, parts = sha256(gds), []
    for group, settings in groups.items():
        cores = windows(box, settings["window"]) if settings["window"] else [(box.left, box.bottom, box.right, box.top,
                                                                               0, 0, 1, 1)]
        for x0, y0, x1, y1, column, row, columns, rows in cores:
            # A part over the whole layout reads it flat as well: the deck's own input keeps
            # shapes in their cells, and in flat mode a selection of drawn shapes then loses
            # most of its markers (V5.M6.AUX.2 found 9 of 2,495 vias on a 30 um square).
            border = settings["border"]
            part = {"name": f"{group}.{column}_{row}", "group": group, "core": [x0, y0, x1, y1],
                    "first": [column == 0, row == 0], "last": [column == columns - 1, row == rows - 1],
                    "search": [x0 - border, y0 - border, x1 + border, y1 + border]}
            # a part is redone when its layout, its deck or its window changes
            part["key"] = hashlib.sha256(json.dumps([gds_sha256, args.top, settings["deck_sha256"], part],
                                                    sort_keys=True).encode()).hexdigest()
            parts.append(part)

    plan = {"gds": str(gds), "gds_sha256": gds_sha256, "top": args.top, "deck": str(DECK),
            "deck_sha256": sha256(DECK), "mode": args.mode, "split": args.split, "jobs": args.jobs,
            "part_minutes": args.part_minutes, "die": [box.left, box.bottom, box.right, box.top],
            "groups": groups, "parts": parts}
    return plan, texts


# runs

def part_paths(work, part):
    folder = work / "parts"
    return {name: folder / f"{part['name']}.{name}" for name in ("lyrdb", "log", "json")}


def part_state(work, plan, part):
    paths = part_paths(work, part)
    if not paths["json"].is_file():
        return None
    state = json.loads(paths["json"].read_text())
    return state if state.get("key") == part["key"] else None


NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")
SHAPES = ("polygon", "edge-pair", "edge", "box")


def unquote(name):
    if len(name) > 1 and name[0] == name[-1] == "'":
        name = re.sub(r"\\(.)", r"\1", name[1:-1])
    return name


def categories(path):
    """{name: description} of a report's categories, read without its markers."""
    found = {}
    for event, element in ElementTree.iterparse(path, events=("start", "end")):
        if event == "start" and element.tag == "items":
            break
        if event == "end" and element.tag == "category" and element.find("name") is not None:
            found[element.findtext("name")] = element.findtext("description") or ""
    return found


def placements_of(path, top):
    """{cell: [transformations to the top]} of the cells that a report names.

    Markers of a layer that an output passes on as drawn stay in their cells, with a cell
    variant for each placement, even in flat mode."""
    parents = {}
    for event, element in ElementTree.iterparse(path, events=("start", "end")):
        if event == "start" and element.tag == "items":
            break
        if event == "end" and element.tag == "cell" and element.find("references") is not None:
            parents[element.findtext("name")] = [(ref.findtext("parent"), db.DCplxTrans.from_s(ref.findtext("trans")))
                                                 for ref in element.find("references")]

    def chains(name, depth=0):
        if name == top:
            return [db.DCplxTrans()]
        if depth > 20 or not parents.get(name):
            fail(f"{path}: cell {name} has no placement in {top}")
        return [upper * trans for parent, trans in parents[name] for upper in chains(parent, depth + 1)]

    return {name: chains(name) for name in parents}


def markers_of(path, top):
    """(category, identity, bbox) of each marker of a report in the top's coordinates, read as a stream."""
    placed = placements_of(path, top)
    for _, element in ElementTree.iterparse(path, events=("end",)):
        if element.tag != "item":
            continue
        category, cell = unquote(element.findtext("category") or ""), element.findtext("cell")
        if cell not in placed:
            fail(f"{path}: a marker of {category} in cell {cell}, which the report does not place")
        for value in element.iter("value"):
            text = value.text or ""
            kind = text.split(":", 1)[0]
            numbers = [float(each) for each in NUMBER.findall(text.split(":", 1)[-1])]
            if kind not in SHAPES or len(numbers) < 4 or len(numbers) % 2:
                fail(f"{path}: a marker of {category} that is no shape: {text[:80]}")
            xs, ys = numbers[0::2], numbers[1::2]
            box = db.DBox(min(xs), min(ys), max(xs), max(ys))
            for trans in placed[cell]:
                moved = box.transformed(trans)
                identity = text if cell == top else f"{text} in {cell} at {trans}"
                yield category, identity, (moved.left, moved.bottom, moved.right, moved.top)
        element.clear()


RUNNING = set()


def stop(number, frame):
    """Stopping the runner stops its parts, which run in sessions of their own."""
    for process in list(RUNNING):
        os.killpg(process.pid, signal.SIGKILL)
    sys.exit(f"drc_deck: stopped by signal {number}")


def run_part(work, plan, part, minutes):
    paths = part_paths(work, part)
    for path in paths.values():
        path.unlink(missing_ok=True)
    group = plan["groups"][part["group"]]
    command = ["klayout", "-b", "-r", group["deck"], "-rd", f"in_gds={plan['gds']}", "-rd", f"top_cell={plan['top']}",
               "-rd", f"report_file={paths['lyrdb']}", "-rd", f"search={','.join(map(str, part['search']))}"]
    start = time.time()
    with open(paths["log"], "w") as log:
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        RUNNING.add(process)
        try:
            status = process.wait(timeout=minutes * 60 if minutes else None)
            outcome = "done"
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            status, outcome = None, f"stopped after {minutes} minutes"
        RUNNING.discard(process)
    seconds = round(time.time() - start, 1)
    if outcome == "done":
        finished = FINISHED in paths["log"].read_text(errors="replace")
        if status != 0 or not finished:
            outcome = f"klayout ended with status {status}" + ("" if finished else " before the deck's end")
        elif not paths["lyrdb"].is_file():
            outcome = "no report written"
        else:
            try:
                made = {rule_key(name, description) for name, description in categories(paths["lyrdb"]).items()}
            except ElementTree.ParseError as error:
                made, outcome = set(group["rules"]), f"report unreadable ({error})"
            missing = set(group["rules"]) - made
            if missing:
                outcome = f"report lacks rules {' '.join(sorted(missing)[:5])}"
    state = {"key": part["key"], "status": outcome, "seconds": seconds, "command": command}
    paths["json"].write_text(json.dumps(state, indent=1) + "\n")
    print(f"drc_deck: {part['name']} {outcome} in {seconds:.0f} s", flush=True)
    return state


def run(args):
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    lock = work / "run.pid"
    if lock.is_file():
        other = int(lock.read_text().split()[0])
        if other != os.getpid() and Path(f"/proc/{other}").exists():
            fail(f"process {other} is running in {work} already")
    plan, texts = make_plan(args, work)
    plan_file = work / "plan.json"
    if args.fresh:
        for path in (work / "parts").glob("*"):
            path.unlink()
    if args.background:
        command = [sys.executable, os.path.abspath(__file__)] + [each for each in sys.argv[1:] if each != "--background"]
        with open(work / "run.log", "a") as log:
            process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL,
                                       start_new_session=True)
        lock.write_text(f"{process.pid}\n")
        print(f"drc_deck: running in the background as process {process.pid}; log {work / 'run.log'}")
        return 0
    lock.write_text(f"{os.getpid()}\n")
    signal.signal(signal.SIGTERM, stop)

    (work / "decks").mkdir(exist_ok=True)
    for group, text in texts.items():
        Path(plan["groups"][group]["deck"]).write_text(text)
    plan_file.write_text(json.dumps(plan, indent=1) + "\n")
    (work / "parts").mkdir(exist_ok=True)

    chosen = [part for part in plan["parts"] if not args.only or re.fullmatch(args.only, part["name"])]
    waiting = [part for part in chosen if args.again or (part_state(work, plan, part) or {}).get("status") != "done"]
    print(f"drc_deck: {len(chosen) - len(waiting)} of {len(chosen)} parts done already, {len(waiting)} to run "
          f"on {args.jobs} jobs", flush=True)
    # longest groups first, so that the short windows fill in at the end
    order = {"latchup": 1, "grid": 2}
    waiting.sort(key=lambda part: order.get(part["group"], 0))
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        list(pool.map(lambda part: run_part(work, plan, part, args.part_minutes), waiting))
    lock.unlink(missing_ok=True)
    return merge(work)


# merge

def owns(part, box):
    """A marker belongs to the one window whose core holds its centre; outer windows reach beyond the die."""
    x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
    x0, y0, x1, y1 = part["core"]
    (left, bottom), (right, top) = part["first"], part["last"]
    return (left or x >= x0) and (right or x < x1) and (bottom or y >= y0) and (top or y < y1)


def merge(work):
    plan_file = work / "plan.json"
    if not plan_file.is_file():
        fail(f"no plan in {work}: nothing has run there")
    plan = json.loads(plan_file.read_text())
    markers, unowned, duplicates, long_markers = {}, 0, 0, 0
    parts_of, done_of, failed, seconds = {}, {}, [], 0.0
    for part in plan["parts"]:
        group = part["group"]
        parts_of[group] = parts_of.get(group, 0) + 1
        state = part_state(work, plan, part)
        if not state or state["status"] != "done":
            failed.append((part["name"], state["status"] if state else "not started"))
            continue
        seconds += state["seconds"]
        done_of[group] = done_of.get(group, 0) + 1
        path, border = part_paths(work, part)["lyrdb"], plan["groups"][group]["border"]
        names = categories(path)
        for category, text, box in markers_of(path, plan["top"]):
            rule = rule_key(category, names.get(category, ""))
            found = markers.setdefault(rule, {})
            # A marker that two checks of one rule report counts twice, as in the deck's own report.
            if not owns(part, box):
                unowned += 1
            elif text in found and found[text][1] != part["name"]:
                duplicates += 1
            elif text in found:
                found[text][2] += 1
            else:
                found[text] = [box, part["name"], 1]
                long_markers += max(box[2] - box[0], box[3] - box[1]) > border

    counts = {rule: sum(entry[2] for entry in found.values()) for rule, found in markers.items()}
    # A name can stand in two sections of the deck, and ran only when both did.
    holders = {}
    for group, settings in plan["groups"].items():
        for rule in settings["rules"]:
            holders.setdefault(rule, []).append(group)
    rules = {}
    for rule, groups in holders.items():
        done, total = sum(done_of.get(group, 0) for group in groups), sum(parts_of[group] for group in groups)
        rules[rule] = {"group": " ".join(groups), "ran": done == total, "markers": counts.get(rule, 0) if done == total
                       else None, "partial": counts.get(rule, 0), "windows": f"{done}/{total}"}
    strays = sorted(set(markers) - set(rules))
    for rule in strays:
        rules[rule] = {"group": "?", "ran": True, "markers": counts[rule], "partial": counts[rule],
                       "windows": "-"}

    with open(work / "markers.txt", "w") as stream:
        for rule in sorted(markers):
            for (x0, y0, x1, y1), _, times in sorted(markers[rule].values()):
                for _ in range(times):
                    stream.write(f"{rule} {x0:.4f} {y0:.4f} {x1:.4f} {y1:.4f}\n")
    not_run = [rule for rule, entry in rules.items() if not entry["ran"]]
    lines = [f"# The flow's KLayout deck on {plan['top']} of {plan['gds']} (SHA-256 {plan['gds_sha256'][:16]})",
             f"# deck {plan['deck']} (SHA-256 {plan['deck_sha256'][:16]}), {plan['mode']} mode, split {plan['split']}",
             f"# parts finished: {len(plan['parts']) - len(failed)} of {len(plan['parts'])}, "
             f"{seconds / 3600:.2f} CPU hours in klayout",
             f"# rules run: {len(rules) - len(not_run)}, not run: {len(not_run)}",
             f"# markers owned by another window: {unowned}, same marker in two windows: {duplicates}, "
             f"longer than their border: {long_markers}",
             f"{'rule':<28} {'group':<16} {'status':<8} {'markers':>9}  windows"]
    for rule in sorted(rules):
        entry = rules[rule]
        count = str(entry["markers"]) if entry["ran"] else f"({entry['partial']} so far)"
        lines.append(f"{rule:<28} {entry['group']:<16} {'ran' if entry['ran'] else 'NOT RUN':<8} {count:>9}  "
                     f"{entry['windows']}")
    for name, status in failed:
        lines.append(f"# part {name} not run: {status}")
    for rule in strays:
        lines.append(f"# rule {rule} is in a report but not among the deck's outputs")
    (work / "counts.txt").write_text("\n".join(lines) + "\n")
    (work / "counts.json").write_text(json.dumps({"gds_sha256": plan["gds_sha256"], "rules": rules,
                                                  "not_run": [{"part": name, "status": status} for name, status in failed]},
                                                 indent=1) + "\n")
    print("\n".join(lines[:5]))
    print(f"drc_deck: counts in {work / 'counts.txt'}")
    if failed or strays:
        print(f"drc_deck: {len(failed)} parts did not finish, so {len(not_run)} rules did not run", file=sys.stderr)
        return 1
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    start = commands.add_parser("run", help="write the run-time decks, run the parts that are not done, merge")
    start.add_argument("--gds", required=True)
    start.add_argument("--top", required=True)
    start.add_argument("--work", required=True, help="folder of the decks, parts and counts")
    start.add_argument("--mode", choices=("tiled", "flat"), default="tiled",
                       help="tiled: windows with borders; flat: each group over the whole layout at once, read flat "
                            "(about 16 GB for isu)")
    start.add_argument("--split", choices=("group", "rule"), default="group",
                       help="group: all rules in one part a window; rule: a part for each section of the deck")
    start.add_argument("--window", type=float, default=40.0, help="window size in um")
    start.add_argument("--latchup-window", type=float, default=90.0,
                       help="window size of the latch-up rule in um, 0 for the whole layout at once")
    start.add_argument("--jobs", type=int, default=5, help="parts at once, each on one thread")
    start.add_argument("--part-minutes", type=float, default=60.0, help="time limit of a part, 0 for none")
    start.add_argument("--only", help="run only the parts whose name matches this expression")
    start.add_argument("--again", action="store_true", help="run the chosen parts again even if done")
    start.add_argument("--fresh", action="store_true", help="drop the results of earlier runs in WORK")
    start.add_argument("--background", action="store_true", help="go on in the background and log to WORK/run.log")
    counts = commands.add_parser("merge", help="merge the finished parts into counts")
    counts.add_argument("--work", required=True)
    args = parser.parse_args()
    if args.command == "merge":
        return merge(Path(args.work).resolve())
    return run(args)


if __name__ == "__main__":
    sys.exit(main())
