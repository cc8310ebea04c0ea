#!/usr/bin/env python3
# Bump feed points for the top's IR drop

import argparse
import os
import re
import sys

NETS = ("VDD", "VSS")
LAYER = "M9"
ROUTE_START = re.compile(r"^\s*(?:\+\s*(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)|NEW)\s+(\S+)\s+(\d+)(.*)$")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def fail(message):
    print(f"bump_sources: ERROR: {message}", file=sys.stderr)
    sys.exit(1)


def read_settings(path, names):
    values = {}
    pattern = re.compile(r"^\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match and match.group(1) in names:
                values[match.group(1)] = match.group(2)
    missing = [name for name in names if name not in values]
    if missing:
        fail(f"{path} does not set {', '.join(missing)}")
    return values


def read_def(path, nets, layer):
    units = None
    die = None
    wires = {net: [] for net in nets}
    net = None
    in_special = False
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            elif text.startswith("DIEAREA"):
                die = [int(value) for value in re.findall(r"-?\d+", text)]
            elif text.startswith("SPECIALNETS"):
                in_special = True
            elif text.startswith("END SPECIALNETS"):
                break
            elif in_special:
                if text.startswith("- "):
                    name = text.split()[1]
                    net = name if name in wires else None
                    continue
                if net is None:
                    continue
                match = ROUTE_START.match(line)
                if not match or match.group(1) != layer:
                    continue
                width = int(match.group(2))
                points = POINT.findall(match.group(3))
                if width == 0 or len(points) < 2:
                    continue
                x0, y0 = int(points[0][0]), int(points[0][1])
                for x_text, y_text in points[1:]:
                    x1 = x0 if x_text == "*" else int(x_text)
                    y1 = y0 if y_text == "*" else int(y_text)
                    wires[net].append((x0, y0, x1, y1, width))
                    x0, y0 = x1, y1
    if units is None or die is None:
        fail(f"{path} has no UNITS or DIEAREA")
    if not in_special:
        fail(f"{path} has no SPECIALNETS")
    scale = 1.0 / units
    die_box = (die[0] * scale, die[1] * scale, die[2] * scale, die[3] * scale)
    segments = {}
    for name, found in wires.items():
        segments[name] = [(x0 * scale, y0 * scale, x1 * scale, y1 * scale, width * scale)
                          for x0, y0, x1, y1, width in found]
    return die_box, segments


def overlaps(box, other):
    return box[0] <= other[2] and other[0] <= box[2] and box[1] <= other[3] and other[1] <= box[3]


def strap_pairs(segments):
    # Pair each VSS strap with the VDD strap beside it, to centre pads on both
    vdd = sorted({round(x0, 3) for x0, y0, x1, y1, width in segments["VDD"] if x0 == x1})
    vss = sorted({round(x0, 3) for x0, y0, x1, y1, width in segments["VSS"] if x0 == x1})
    centres = []
    for x in vss:
        nearest = min(vdd, key=lambda other: abs(other - x), default=None)
        if nearest is not None:
            centres.append(round((x + nearest) / 2, 3))
    return sorted(set(centres))


def feed_points(segments, pad, step):
    points = []
    for x0, y0, x1, y1, width in segments:
        if x0 == x1 and pad[0] <= x0 <= pad[2]:
            low, high = max(min(y0, y1), pad[1]), min(max(y0, y1), pad[3])
            fixed, along = x0, True
        elif y0 == y1 and pad[1] <= y0 <= pad[3]:
            low, high = max(min(x0, x1), pad[0]), min(max(x0, x1), pad[2])
            fixed, along = y0, False
        else:
            continue
        if high < low:
            continue
        count = int((high - low) / step + 1e-9)
        for index in range(count + 1):
            position = round(low + index * step, 3)
            points.append((fixed, position) if along else (position, fixed))
        if high - (low + count * step) > 1e-6:
            points.append((fixed, round(high, 3)) if along else (round(high, 3), fixed))
    return sorted(set(points))


def main():
    parser = argparse.ArgumentParser(description="Lay a bump array over the top's M9 mesh and write its feed points for IR drop.")
    parser.add_argument("--def", dest="def_path", default="build/flow/caracara_nmci/final.def")
    parser.add_argument("--config", default="flow/caracara_nmci/config.mk")
    parser.add_argument("--out", default="signoff/caracara_nmci.power.toml")
    parser.add_argument("--pitch", type=float, default=43.2, help="bump pitch in both directions, um")
    parser.add_argument("--pad", type=float, default=16.0, help="pad side, um")
    parser.add_argument("--step", type=float, default=2.0, help="feed point spacing along a strap, um")
    parser.add_argument("--origin-x", type=float, default=None, help="first column; default the first strap pair whose pad fits the die")
    parser.add_argument("--origin-y", type=float, default=None, help="first row; default rows centred on the die")
    arguments = parser.parse_args()

    # Read the keep-out and the mesh
    settings = read_settings(arguments.config, ["KEEPOUT_AREA", "KEEPOUT_HALO"])
    keepout = [float(value) for value in settings["KEEPOUT_AREA"].split()]
    halo = float(settings["KEEPOUT_HALO"])
    blocked = (keepout[0] - halo, keepout[1] - halo, keepout[2] + halo, keepout[3] + halo)
    print(f"bump_sources: reading {arguments.def_path}", flush=True)
    die, segments = read_def(arguments.def_path, NETS, LAYER)
    for net in NETS:
        if not segments[net]:
            fail(f"no {LAYER} wires of {net} in {arguments.def_path}")
        print(f"bump_sources: {net}: {len(segments[net])} {LAYER} wire segments")

    # Place the columns on strap pairs and centre the rows
    half = arguments.pad / 2
    origin_x = arguments.origin_x
    if origin_x is None:
        fitting = [x for x in strap_pairs(segments) if x - half >= die[0]]
        if not fitting:
            fail(f"no VSS and VDD strap pair on {LAYER} to centre a column on")
        origin_x = fitting[0]
    origin_y = arguments.origin_y
    if origin_y is None:
        rows = int((die[3] - die[1] - arguments.pad) / arguments.pitch + 1e-9) + 1
        origin_y = round(die[1] + (die[3] - die[1] - (rows - 1) * arguments.pitch) / 2, 3)
    columns = int((die[2] - half - origin_x) / arguments.pitch + 1e-9) + 1
    rows = int((die[3] - half - origin_y) / arguments.pitch + 1e-9) + 1
    print(f"bump_sources: {columns} x {rows} sites at {arguments.pitch} um from ({origin_x}, {origin_y}), pads {arguments.pad} um")

    # Drop bumps off the die or near the keep-out, and collect feed points
    sources = {net: [] for net in NETS}
    bumps = {net: 0 for net in NETS}
    removed = []
    missing = []
    for column in range(columns):
        for row in range(rows):
            x = round(origin_x + column * arguments.pitch, 3)
            y = round(origin_y + row * arguments.pitch, 3)
            net = NETS[(column + row) % 2]
            pad = (x - half, y - half, x + half, y + half)
            inside = pad[0] >= die[0] and pad[1] >= die[1] and pad[2] <= die[2] and pad[3] <= die[3]
            if not inside or overlaps(pad, blocked):
                removed.append((net, x, y, "die edge" if not inside else "keep-out"))
                continue
            points = feed_points(segments[net], pad, arguments.step)
            if not points:
                missing.append((net, x, y))
                continue
            bumps[net] += 1
            sources[net].extend(points)
    for net, x, y, reason in removed:
        print(f"bump_sources: dropped {net} bump at ({x}, {y}), {reason}")
    if missing:
        for net, x, y in missing:
            print(f"bump_sources: ERROR: {net} bump at ({x}, {y}) has no {net} {LAYER} strap under its pad", file=sys.stderr)
        sys.exit(1)

    # Write the sources
    with open(arguments.out, "w") as handle:
        handle.write(f"# Generated by scripts/bump_sources.py from {arguments.def_path}; do not edit\n")
        handle.write(f"# Bumps: {arguments.pitch} um pitch, {arguments.pad} um pads, first at ({origin_x}, {origin_y}),\n")
        handle.write(f"# VDD and VSS alternating, none within {halo:g} um of the keep-out in {arguments.config}\n")
        handle.write(f"# Feed points: every {arguments.step} um along each {LAYER} strap under a pad\n")
        handle.write(f"# Bumps: " + ", ".join(f"{net} {bumps[net]}" for net in NETS) + f", {len(removed)} sites dropped\n")
        handle.write("\n[power]\n")
        for net in NETS:
            handle.write(f"sources.{net} = [\n")
            for x, y in sources[net]:
                handle.write(f'    ["{LAYER}", {x:.3f}, {y:.3f}],\n')
            handle.write("]\n")
    for net in NETS:
        print(f"bump_sources: {net}: {bumps[net]} bumps, {len(sources[net])} feed points")
    print(f"bump_sources: wrote {arguments.out}")


if __name__ == "__main__":
    main()
