#!/usr/bin/env python3
"""Holds the lane's LEF abstract to the east pin order, the pin sides and the supply layer."""
import argparse
import re
import sys


def read_abstract(path, macro_name):
    text = open(path, encoding="utf-8").read()
    macro = re.search(rf"^MACRO {re.escape(macro_name)}\s*$(.*?)^END {re.escape(macro_name)}\s*$", text, re.M | re.S)
    if not macro:
        sys.exit(f"check_abstract: {path} has no macro {macro_name}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        sys.exit(f"check_abstract: {macro_name} has no SIZE")
    pins = {}
    for name, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        use = re.search(r"^\s*USE\s+(\w+)", pin_body, re.M)
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer:
                shapes.append((layer, *(float(value) for value in words[1:5])))
        pins[name.replace("\\", "")] = {"use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    return float(size.group(1)), float(size.group(2)), pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", default="isu_lane")
    parser.add_argument("--east-pins", required=True)
    parser.add_argument("--pin-layers", nargs="+", default=["M4", "M6"])
    parser.add_argument("--supply-layer", default="M6")
    args = parser.parse_args()

    width, height, pins = read_abstract(args.lef, args.macro)
    faults = []

    def fault(text):
        faults.append(text)
        print(f"FAIL {text}")

    # east order, south to north, on the east edge
    east = [line.strip() for line in open(args.east_pins, encoding="utf-8")
            if line.strip() and not line.startswith("#")]
    previous = None
    for name in east:
        pin = pins.get(name)
        if pin is None or not pin["shapes"]:
            fault(f"pins: east pin {name} is missing")
            continue
        layer, x0, y0, x1, y1 = pin["shapes"][0]
        if abs(x1 - width) > 0.01:
            fault(f"pins: {name} is not on the east edge")
        if layer not in args.pin_layers:
            fault(f"pins: {name} is on {layer}")
        centre = (y0 + y1) / 2
        if previous is not None and centre <= previous[1]:
            fault(f"pins: {name} lies south of {previous[0]}, out of the committed order")
        previous = (name, centre)

    # every other signal pin on the west edge
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND") or name in east:
            continue
        if not pin["shapes"]:
            fault(f"pins: {name} has no shape")
            continue
        layer, x0, y0, x1, y1 = pin["shapes"][0]
        if abs(x0) > 0.01:
            fault(f"pins: {name} is not on the west edge")
        if layer not in args.pin_layers:
            fault(f"pins: {name} is on {layer}")

    # supplies
    supplies = {name: pin for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    if {pin["use"] for pin in supplies.values()} != {"POWER", "GROUND"}:
        fault("supplies: the abstract needs a power and a ground pin")
    for name, pin in supplies.items():
        layers = sorted({shape[0] for shape in pin["shapes"]})
        if layers != [args.supply_layer]:
            fault(f"supplies: {name} is on {', '.join(layers) or 'no layer'}, not {args.supply_layer}")

    signal = len(pins) - len(supplies)
    print(f"abstract {width:.3f} x {height:.3f} um, {len(east)} east and {signal - len(east)} west pins,"
          f" supplies {', '.join(sorted(supplies))}")
    if faults:
        print(f"check_abstract: {len(faults)} faults")
        sys.exit(1)
    print("check_abstract: pass")


if __name__ == "__main__":
    main()
