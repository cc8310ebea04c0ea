#!/usr/bin/env python3
# Pin check of a placed level

import argparse
import os
import re
import sys

from pin_order import EDGES, read_order, section

PLACE = re.compile(r"\+\s*(?:FIXED|PLACED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
SHAPE = re.compile(r"\+\s*LAYER\s+(\S+)(?:\s+MASK\s+\d+)?\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
TURN = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "E": (0, 1, -1, 0), "W": (0, -1, 1, 0),
        "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1)}


def fail(message):
    print(f"check_pins: ERROR: {message}", file=sys.stderr)
    sys.exit(2)


def read_pins(path):
    # Signal pins of a DEF: layer, centre and edge, in DEF units
    units = None
    die = None
    pins = {}
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            elif text.startswith("DIEAREA"):
                die = [int(value) for value in re.findall(r"-?\d+", text)]
            elif text.startswith("PINS "):
                statements = list(section(handle))
                break
        else:
            fail(f"{path} has no PINS section")
    if units is None or die is None or len(die) != 4:
        fail(f"{path} has no units or rectangular die")
    left, bottom, right, top = die
    for statement in statements:
        name = statement.split()[1].replace("\\", "")
        if re.search(r"\+\s*USE\s+(POWER|GROUND)\b", statement) or re.search(r"\+\s*SPECIAL\b", statement):
            continue
        shapes = SHAPE.findall(statement)
        places = PLACE.findall(statement)
        pin = {"layer": None, "x": None, "y": None, "edge": None, "shapes": len(shapes)}
        if shapes and places:
            layer, x0, y0, x1, y1 = shapes[0]
            x, y, turn = places[0]
            if turn not in TURN:
                fail(f"{path}: {name} faces {turn}, which this check does not read")
            a, b, c, d = TURN[turn]
            corners = [(int(x) + a * int(u) + b * int(v), int(y) + c * int(u) + d * int(v))
                       for u, v in ((x0, y0), (x1, y1))]
            low_x, high_x = sorted(point[0] for point in corners)
            low_y, high_y = sorted(point[1] for point in corners)
            pin.update(layer=layer, x=(low_x + high_x) / 2, y=(low_y + high_y) / 2)
            touching = [edge for edge, hit in zip(EDGES, (low_y == bottom, high_x == right, high_y == top, low_x == left)) if hit]
            pin["edge"] = touching[0] if len(touching) == 1 else "/".join(touching) or "inside"
        pins[name] = pin
    return units, die, pins


def describe(edge, layer, x, y):
    return f"{edge} edge, {layer}, ({x:.3f}, {y:.3f})"


def main():
    parser = argparse.ArgumentParser(description="Compare the pins of a placed DEF with the level's pin order.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--order", required=True)
    parser.add_argument("--show", type=int, default=20, help="differences printed in full")
    args = parser.parse_args()

    print(f"check_pins: {args.def_path} against {args.order}")
    for path in (args.def_path, args.order):
        if not os.path.isfile(path):
            fail(f"no file {path}, so the pins cannot be checked")
    order = read_order(args.order)
    units, die, pins = read_pins(args.def_path)
    print(f"check_pins: {len(order)} pins in the order, {len(pins)} signal pins in the DEF")

    # Compare pin by pin
    faults = []
    for name in sorted(set(order) - set(pins)):
        faults.append(f"{name} is in the order but not in the DEF")
    for name in sorted(set(pins) - set(order)):
        faults.append(f"{name} is in the DEF but not in the order")
    for name in sorted(set(order) & set(pins)):
        want = order[name]
        have = pins[name]
        if have["x"] is None:
            faults.append(f"{name} has no placed shape in the DEF")
            continue
        if have["shapes"] > 1:
            faults.append(f"{name} has {have['shapes']} shapes in the DEF")
        x, y = have["x"] / units, have["y"] / units
        expected = (want["edge"], want["layer"], round(float(want["x_um"]) * units), round(float(want["y_um"]) * units))
        if (have["edge"], have["layer"], have["x"], have["y"]) != expected:
            faults.append(f"{name} is on the {describe(have['edge'], have['layer'], x, y)}, the order has the "
                          f"{describe(want['edge'], want['layer'], float(want['x_um']), float(want['y_um']))}")

    # Report
    for fault in faults[:args.show]:
        print(f"check_pins: FAIL {fault}")
    if len(faults) > args.show:
        print(f"check_pins: FAIL and {len(faults) - args.show} more differences")
    counts = ", ".join(f"{sum(pin['edge'] == edge for pin in pins.values())} {edge}" for edge in EDGES)
    if faults:
        print(f"check_pins: FAIL {len(faults)} differences between {args.def_path} and {args.order}")
        sys.exit(1)
    print(f"check_pins: PASS {len(pins)} pins ({counts}) on the edge, layer and position of {args.order}")


if __name__ == "__main__":
    main()
