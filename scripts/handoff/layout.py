"""Readers of the routed DEF's pins and of a LEF macro, shared by the hand-off scripts."""
import re
import sys


def fail(message):
    sys.exit(f"handoff: {message}")


def def_pins(path):
    """Die box and the signal and supply pins of a DEF, in um: name -> use, layer and first rect."""
    try:
        text = open(path, encoding="utf-8").read()
    except OSError as error:
        fail(str(error))
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and section):
        fail(f"{path} has no units, die area or PINS section")
    scale = int(units.group(1))
    pins = {}
    for statement in section.group(1).split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        use = re.search(r"\+ USE (\S+)", statement)
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        rect = None
        layer = None
        if shapes and place:
            if place.group(3) != "N":
                fail(f"{path}: pin {words[1]} is placed {place.group(3)}, which this reader does not turn")
            layer, *box = shapes[0]
            x, y = int(place.group(1)), int(place.group(2))
            rect = tuple((int(value) + offset) / scale for value, offset in zip(box, (x, y, x, y)))
        pins[words[1].replace("\\", "")] = {
            "use": use.group(1) if use else "SIGNAL",
            "layer": layer,
            "rect": rect,
        }
    return [int(value) / scale for value in die.groups()], pins


def def_components(path):
    """Placed instances of a DEF, in um: name -> master, status, lower-left corner and orientation."""
    try:
        text = open(path, encoding="utf-8").read()
    except OSError as error:
        fail(str(error))
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not (units and section):
        fail(f"{path} has no units or COMPONENTS section")
    scale = int(units.group(1))
    components = {}
    for statement in section.group(1).split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        components[words[1].replace("\\", "")] = {
            "master": words[2],
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
        }
    return components


def lef_macro(text, name):
    """The body of a LEF macro, and its size."""
    macro = re.search(rf"^MACRO {re.escape(name)}\s*$(.*?)^END {re.escape(name)}\s*$", text, re.M | re.S)
    if not macro:
        fail(f"the LEF has no macro {name}")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", macro.group(1), re.M)
    if not size:
        fail(f"macro {name} has no SIZE")
    return macro, (float(size.group(1)), float(size.group(2)))


def lef_shapes(body):
    """(layer, x0, y0, x1, y1) of every RECT in a PIN or OBS body."""
    shapes = []
    layer = None
    for line in body.splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and layer:
            shapes.append((layer, *(float(value) for value in words[1:5])))
    return shapes


def lef_pins(body):
    """name -> use and shapes of every PIN of a macro body."""
    pins = {}
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        use = re.search(r"^\s*USE\s+(\w+)", pin, re.M)
        pins[name.replace("\\", "")] = {
            "use": use.group(1) if use else "SIGNAL",
            "shapes": lef_shapes(pin),
        }
    return pins


def lef_obstructions(body):
    obs = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    return lef_shapes(obs.group(1)) if obs else []


def metal_level(layer):
    """Routing level of a metal or via layer (M3 and V3 are 3), None for others."""
    match = re.fullmatch(r"[MV](\d+)", layer)
    return int(match.group(1)) if match else None
