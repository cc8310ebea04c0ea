#!/usr/bin/env python3
# Pin order of one level

import argparse
import collections
import csv
import math
import re
import sys
from pathlib import Path

EDGES = ("south", "east", "north", "west")
PLACEMENTS = {"at": 1, "spread": 2, "align": 1}
PINS = re.compile(r"^(?:\(([\w,]+)\)|(\w+))(?:\[(\d+)(?::(\d+))?\])?$")
POINT = re.compile(r"^([a-z]+)([+-][0-9.]+)?$")
COLUMNS = ["edge", "order", "pin", "layer", "x_um", "y_um"]


def fail(message):
    print(f"pin_order: ERROR: {message}", file=sys.stderr)
    sys.exit(1)


def expand(pattern):
    match = PINS.match(pattern)
    if not match:
        fail(f"cannot read the pins '{pattern}'")
    group, name, first, last = match.groups()
    names = group.split(",") if group else [name]
    if first is None:
        return names
    last = first if last is None else last
    return [f"{name}[{bit}]" for bit in range(int(first), int(last) + 1) for name in names]


def read_plan(path, level):
    runs = []
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0].rstrip()
            if not text:
                continue
            where = f"{path}:{number}"
            if text[0].isspace():
                if current is None:
                    fail(f"{where}: pins before the first run")
                for pattern in text.split():
                    current["pins"].extend(expand(pattern))
                continue
            fields = text.split()
            if len(fields) < 4 or fields[3] not in PLACEMENTS or len(fields) != 4 + PLACEMENTS[fields[3]]:
                fail(f"{where}: a run needs a level, an edge, a layer and one of " + ", ".join(PLACEMENTS))
            if fields[1] not in EDGES:
                fail(f"{where}: no edge '{fields[1]}'")
            if fields[3] == "align" and fields[1] not in ("south", "north"):
                fail(f"{where}: pins are aligned on the south and north edges only")
            current = {"level": fields[0], "edge": fields[1], "layer": fields[2],
                       "place": fields[3], "args": fields[4:], "pins": [], "where": where}
            runs.append(current)
    runs = [run for run in runs if run["level"] == level]
    if not runs:
        fail(f"{path} has no run for {level}")
    counts = collections.Counter(pin for run in runs for pin in run["pins"])
    twice = sorted(pin for pin, count in counts.items() if count > 1)
    if twice:
        fail(f"{path} lists {len(twice)} pins of {level} twice, such as {twice[0]}")
    return runs


def section(handle):
    # Yield the statements of the DEF section whose first line was just read
    text = []
    for line in handle:
        stripped = line.strip()
        if stripped.startswith("END "):
            return
        text.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(text)
            text = []


def read_floorplan(path, master=None):
    # Outline, tracks and, at the top, the places of the partitions
    floorplan = {"units": None, "die": None, "tracks": {}, "instances": {}}
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                floorplan["units"] = int(text.split()[3])
            elif text.startswith("DIEAREA"):
                values = [int(value) for value in re.findall(r"-?\d+", text)]
                if len(values) != 4:
                    fail(f"{path}: the die is not a rectangle")
                floorplan["die"] = values
            elif text.startswith("TRACKS"):
                fields = text.split()
                key = (fields[fields.index("LAYER") + 1], fields[1])
                floorplan["tracks"].setdefault(key, (int(fields[2]), int(fields[6])))
            elif text.startswith("COMPONENTS"):
                break
        if master is not None:
            for statement in section(handle):
                fields = statement.split()
                if len(fields) > 2 and fields[2] == master:
                    place = re.search(r"\+\s*(?:FIXED|PLACED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
                    if not place or place.group(3) != "N":
                        fail(f"{path}: {fields[1]} is not placed facing north")
                    floorplan["instances"][fields[1]] = (int(place.group(1)), int(place.group(2)))
    if floorplan["units"] is None or floorplan["die"] is None:
        fail(f"{path} has no units or die area")
    return floorplan


def read_tech(path):
    layers = {}
    grid = None
    name = None
    with open(path) as handle:
        for line in handle:
            fields = line.split("#", 1)[0].split()
            if not fields:
                continue
            if fields[0] == "MANUFACTURINGGRID":
                grid = float(fields[1])
            elif fields[0] == "LAYER" and len(fields) == 2:
                name = fields[1]
                layers[name] = {}
            elif name is not None and fields == ["END", name]:
                name = None
            elif name is not None and len(fields) == 3 and fields[2] == ";":
                if fields[0] in ("DIRECTION", "WIDTH", "AREA"):
                    layers[name].setdefault(fields[0], fields[1])
    if grid is None:
        fail(f"{path} has no manufacturing grid")
    return layers, grid


def round_half_away(value):
    return int(math.floor(abs(value) + 0.5)) * (1 if value >= 0 else -1)


class Placer:
    # Follows the router's own placement of one pin: the pin gets the layer's
    # least size and moves to its nearest track and against the die edge.
    # The router would also move a pin a track or more aside where it comes
    # within a layer width of a pin placed before it, which this placer
    # refuses instead, so that no pin depends on the order of placement.

    def __init__(self, floorplan, tech):
        self.floorplan = floorplan
        self.layers, grid = tech
        self.units = floorplan["units"]
        self.grid = round_half_away(grid * self.units)
        self.taken = {}

    def size(self, layer):
        info = self.layers[layer]
        width = round_half_away(float(info["WIDTH"]) * self.units)
        area = float(info.get("AREA", 0)) * self.units * self.units
        length = int(max(width, math.ceil(area / width)))
        sizes = []
        for value in (width, length):
            value = self.grid * math.ceil(value / self.grid)
            sizes.append(value + self.grid if value % 2 else value)
        return sizes

    def place(self, pin, layer, x_um, y_um):
        if layer not in self.layers or "DIRECTION" not in self.layers[layer]:
            fail(f"the technology has no routing layer {layer}")
        left, bottom, right, top = self.floorplan["die"]
        width, length = self.size(layer)
        vertical = self.layers[layer]["DIRECTION"] == "VERTICAL"
        key = (layer, "X" if vertical else "Y")
        if key not in self.floorplan["tracks"]:
            fail(f"the DEF has no {key[1]} tracks on {layer}")
        start, step = self.floorplan["tracks"][key]
        x = round_half_away(x_um * self.units)
        y = round_half_away(y_um * self.units)
        if vertical:
            x = round_half_away((x - start) / step) * step + start
            edge = "south" if abs(y - bottom) < abs(y - top) else "north"
            y = bottom + length // 2 if edge == "south" else top - length // 2
            along = x
        else:
            y = round_half_away((y - start) / step) * step + start
            edge = "west" if abs(x - left) < abs(x - right) else "east"
            x = left + length // 2 if edge == "west" else right - length // 2
            along = y

        # Keep a layer width clear of every pin before it on the edge and layer
        half = width // 2
        taken = self.taken.setdefault((edge, layer), {})
        for other, (low, high) in taken.items():
            if low <= along - half <= high or low <= along + half <= high:
                fail(f"{pin} lands within a layer width of {other} on {layer} along the {edge} edge, "
                     "so the router would move it: give its run more room")
        clearance = round_half_away(float(self.layers[layer]["WIDTH"]) * self.units)
        taken[pin] = (along - half - clearance, along + half + clearance)
        return edge, x, y


def anchors(floorplan, edge):
    units = floorplan["units"]
    left, bottom, right, top = [value / units for value in floorplan["die"]]
    if edge in ("south", "north"):
        return {"west": left, "east": right, "centre": (left + right) / 2}
    points = {"south": bottom, "north": top, "centre": (bottom + top) / 2}
    if floorplan["instances"]:
        points["partitions"] = min(y for x, y in floorplan["instances"].values()) / units
    return points


def point(text, floorplan, run):
    match = POINT.match(text)
    points = anchors(floorplan, run["edge"])
    if not match or match.group(1) not in points:
        fail(f"{run['where']}: no point '{text}' on the {run['edge']} edge")
    value = points[match.group(1)]
    if match.group(2):
        value = value + float(match.group(2))
    return value


def edge_location(floorplan, edge, position):
    units = floorplan["units"]
    left, bottom, right, top = [value / units for value in floorplan["die"]]
    return {"south": (position, bottom), "north": (position, top),
            "west": (left, position), "east": (right, position)}[edge]


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def requests(run, floorplan, partition_pins):
    # Yield each pin of a run with the point that the pin scripts ask for
    pins = run["pins"]
    if run["place"] == "at":
        if len(pins) != 1:
            fail(f"{run['where']}: 'at' places one pin, not {len(pins)}")
        yield pins[0], edge_location(floorplan, run["edge"], point(run["args"][0], floorplan, run))
    elif run["place"] == "spread":
        start = point(run["args"][0], floorplan, run)
        end = point(run["args"][1], floorplan, run)
        step = (end - start) / len(pins)
        position = start + step / 2
        for pin in pins:
            yield pin, edge_location(floorplan, run["edge"], position)
            position = position + step
    else:
        pattern = expand(run["args"][0])
        partitions = sorted(floorplan["instances"], key=natural)
        if not partitions or partition_pins is None:
            fail(f"{run['where']}: 'align' needs the partitions and their pin order")
        if len(pins) != len(pattern) * len(partitions):
            fail(f"{run['where']}: {len(pins)} pins against {len(pattern)} on each of {len(partitions)} partitions")
        units = floorplan["units"]
        for index, pin in enumerate(pins):
            origin_x = floorplan["instances"][partitions[index // len(pattern)]][0]
            name = pattern[index % len(pattern)]
            if name not in partition_pins:
                fail(f"the partition's pin order has no {name}")
            x = origin_x + round_half_away(float(partition_pins[name]["x_um"]) * units)
            yield pin, edge_location(floorplan, run["edge"], x / units)


def read_order(path):
    with open(path) as handle:
        rows = [line for line in handle if not line.startswith("#")]
    order = {}
    for row in csv.DictReader(rows):
        if row["pin"] in order:
            fail(f"{path} lists {row['pin']} twice")
        order[row["pin"]] = row
    return order


def main():
    parser = argparse.ArgumentParser(description="Write the pin order of one level from the pin plan.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--plan", default="flow/pin_plan.txt")
    parser.add_argument("--def", dest="def_path", required=True, help="a DEF of the level, for its outline, tracks and partitions")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--partition", help="the partitions' master, at a level that places them")
    parser.add_argument("--partition-order", help="the partition's pin order, for aligned runs")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in (args.plan, args.def_path, args.tech_lef, args.partition_order):
        if path is not None and not Path(path).is_file():
            fail(f"no file {path}")
    runs = read_plan(args.plan, args.level)
    print(f"pin_order: {args.level}, {len(runs)} runs and {sum(len(run['pins']) for run in runs)} pins in {args.plan}")

    # Read the floorplan that the pins stand on, but none of its pins
    floorplan = read_floorplan(args.def_path, args.partition)
    units = floorplan["units"]
    decimals = max(0, math.ceil(math.log10(units)))
    left, bottom, right, top = floorplan["die"]
    size = f"{(right - left) / units:.{decimals}f} x {(top - bottom) / units:.{decimals}f} um"
    print(f"pin_order: die {size}, tracks and partitions from {args.def_path}")
    partition_pins = None
    if args.partition:
        partition_pins = read_order(args.partition_order)
        print(f"pin_order: {len(floorplan['instances'])} partitions, {len(partition_pins)} partition pins from {args.partition_order}")

    # Place the pins in the order of the plan
    placer = Placer(floorplan, read_tech(args.tech_lef))
    rows = []
    for run in runs:
        for pin, (x_um, y_um) in requests(run, floorplan, partition_pins):
            edge, x, y = placer.place(pin, run["layer"], x_um, y_um)
            if edge != run["edge"]:
                fail(f"{run['where']}: {pin} lands on the {edge} edge")
            rows.append({"edge": edge, "pin": pin, "layer": run["layer"], "x": x, "y": y})
        print(f"pin_order: {len(run['pins'])} pins on {run['layer']} along the {run['edge']} edge "
              f"({run['place']} {' '.join(run['args'])})")

    # Number the pins along each edge, west to east and south to north
    for edge in EDGES:
        along = "x" if edge in ("south", "north") else "y"
        on_edge = sorted((row for row in rows if row["edge"] == edge), key=lambda row: row[along])
        for order, row in enumerate(on_edge, 1):
            row["order"] = order
    rows.sort(key=lambda row: (EDGES.index(row["edge"]), row["order"]))

    # Write the order
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    with open(out, "w", newline="") as handle:
        handle.write(f"# {args.level} pin order, written by scripts/pin_order.py from {args.plan}\n")
        handle.write(f"# Die {size}. Each position is a pin's centre in um from the die's south-west corner.\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(COLUMNS)
        for row in rows:
            writer.writerow([row["edge"], row["order"], row["pin"], row["layer"],
                             f"{row['x'] / units:.{decimals}f}", f"{row['y'] / units:.{decimals}f}"])
    counts = ", ".join(f"{sum(row['edge'] == edge for row in rows)} {edge}" for edge in EDGES)
    print(f"pin_order: {len(rows)} pins ({counts}) written to {out}")


if __name__ == "__main__":
    main()
