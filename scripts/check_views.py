#!/usr/bin/env python3
# Hand-off views check

import argparse
import glob
import gzip
import os
import re
import statistics
import sys
import time

import klayout.db as kdb

LEVELS = ("nmci_partition", "caracara_nmci")
CORNERS = ("slow", "fast", "typical")
MODES = ("func", "shift")
KIT_CORNERS = {"slow": "SS", "fast": "FF", "typical": "TT"}
# A level's clock-to-output scales between corners as its cells do, so the
# fast-to-slow ratio of its views must lie within 25% of the kit flop's. A fast
# view that took the slow corner's delays gives a ratio near 1.
REFERENCE_FLOP = "DFFHQNx1_ASAP7_75t_R"
RATIO_TOLERANCE = 0.25
# The obstructions may leave up to 0.1% of the outline outside the keep-out open,
# which allows for rounding at the cut.
COVER_TOLERANCE = 0.001
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(-?\d+):(-?\d+)\]\s+)?([^;]+);")


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []


def view_files(level):
    files = [f"{level}.gds", f"{level}.lef"]
    files += [f"{level}_{corner}.lib" for corner in CORNERS]
    files += [f"{level}.v", f"{level}_pg.v", f"{level}.spef"]
    files += [f"{level}_{mode}.sdc" for mode in MODES]
    files.append(f"{level}.odb")
    return files


def bits(name, high, low):
    if high is None:
        return [name]
    high, low = int(high), int(low)
    step = 1 if high >= low else -1
    return [f"{name}[{index}]" for index in range(high, low - step, -step)]


def netlist_ports(path, module):
    # Read the port declarations that follow the module's header
    ports = {}
    header = re.compile(rf"^\s*module\s+{re.escape(module)}\b")
    inside = False
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = bool(header.match(line))
                continue
            match = DECLARATION.match(line)
            if match:
                direction, high, low, names = match.groups()
                for name in names.split(","):
                    for bit in bits(name.strip(), high, low):
                        ports[bit] = direction
            elif ports and line.strip():
                break
    return ports


def lef_pins(path, macro):
    # Signal pins of the macro and, apart, its supply pins
    signals = {}
    supplies = set()
    inside = False
    pin = None
    direction = use = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                inside = words[1] == macro
            elif not inside:
                continue
            elif words[0] == "PIN":
                pin, direction, use = words[1], "", "SIGNAL"
            elif pin and words[0] == "DIRECTION":
                direction = words[1].lower()
            elif pin and words[0] == "USE":
                use = words[1]
            elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                if use in ("POWER", "GROUND"):
                    supplies.add(pin)
                else:
                    signals[pin] = direction
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                break
    return signals, supplies


def parse_liberty(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    root = Group("root", [])
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        following = tokens[index + 1] if index + 1 < len(tokens) else ""
        if token == "}":
            stack.pop()
            index += 1
        elif following == ":":
            end = index + 2
            while tokens[end] not in (";", "}"):
                end += 1
            stack[-1].attributes[token] = " ".join(tokens[index + 2:end]).strip('"')
            index = end
        elif following == "(":
            end = index + 2
            args = []
            while tokens[end] != ")":
                if tokens[end] != ",":
                    args.append(tokens[end].strip('"'))
                end += 1
            end += 1
            if end < len(tokens) and tokens[end] == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                end += 1
            else:
                stack[-1].attributes.setdefault(token, args)
            index = end
        else:
            index += 1
    return root


def read_liberty(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return parse_liberty(handle.read())


def liberty_cell(library, name):
    for top in library.groups:
        for group in top.groups:
            if group.kind == "cell" and group.args and group.args[0] == name:
                return top, group
    return None, None


def liberty_pins(top, cell):
    # Bit pins of the cell, with a bus expanded from its type where it lists no bits
    types = {group.args[0]: group for group in top.groups if group.kind == "type"}
    pins = {}
    for group in cell.groups:
        if group.kind == "pin":
            pins[group.args[0]] = group
        elif group.kind == "bus":
            members = [member for member in group.groups if member.kind == "pin"]
            for member in members:
                pins[member.args[0]] = member
            kind = types.get(group.attributes.get("bus_type"))
            if not members and kind:
                for bit in bits(group.args[0], kind.attributes["bit_from"], kind.attributes["bit_to"]):
                    pins[bit] = Group("pin", [bit])
                    pins[bit].attributes["direction"] = group.attributes.get("direction", "")
    return pins


def clock_to_output(pins):
    # Latest delay from a clock edge to each output at the least slew and load
    delays = {}
    for name, pin in pins.items():
        for timing in pin.groups:
            if timing.kind != "timing":
                continue
            if timing.attributes.get("timing_type") not in ("rising_edge", "falling_edge"):
                continue
            for table in timing.groups:
                if table.kind in ("cell_rise", "cell_fall") and "values" in table.attributes:
                    value = float(table.attributes["values"][0].split(",")[0])
                    delays[name] = max(delays.get(name, value), value)
    return delays


def compare_pins(kind, found, ports, failures, level):
    missing = sorted(set(ports) - set(found))
    extra = sorted(set(found) - set(ports))
    turned = sorted(name for name in set(found) & set(ports) if found[name] != ports[name])
    for label, names in (("lacks port", missing), ("has no such port", extra), ("has the wrong direction on", turned)):
        if names:
            shown = ", ".join(names[:8]) + (f" and {len(names) - 8} more" if len(names) > 8 else "")
            failures.append(f"{level}: {kind} {label} {shown}")
    return not (missing or extra or turned)


def kit_ratios(kit):
    # Clock-to-output of the kit's reference flop at each corner, against the slow one
    delays = {}
    for corner, tag in KIT_CORNERS.items():
        paths = sorted(glob.glob(os.path.join(kit, "lib", "NLDM", f"asap7sc7p5t_SEQ_RVT_{tag}_nldm_*.lib*")))
        if not paths:
            return None, f"no {tag} sequential Liberty in {kit}/lib/NLDM"
        top, cell = liberty_cell(read_liberty(paths[0]), REFERENCE_FLOP)
        if cell is None:
            return None, f"{paths[0]} has no {REFERENCE_FLOP}"
        found = clock_to_output(liberty_pins(top, cell))
        if not found:
            return None, f"{REFERENCE_FLOP} at {tag} has no clock-to-output arc"
        delays[corner] = max(found.values())
    return {corner: delays[corner] / delays["slow"] for corner in CORNERS if corner != "slow"}, None


def level_setting(level, name):
    path = os.path.join("flow", level, "config.mk")
    if os.path.exists(path):
        with open(path) as handle:
            for line in handle:
                match = re.match(rf"^\s*export\s+{name}\s*[:?]?=\s*(.*?)\s*$", line)
                if match and match.group(1):
                    return match.group(1)
    return None


def allowed_empty(level):
    # Cells that the flow lets stand empty in the GDS
    pattern = level_setting(level, "GDS_ALLOW_EMPTY")
    return re.compile(pattern.split()[0]) if pattern else None


def routing_layers(kit):
    paths = sorted(glob.glob(os.path.join(kit, "lef", "*tech*.lef")))
    if not paths:
        return None
    layers = []
    layer = None
    with open(paths[0]) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER":
                layer = words[1]
            elif words[:3] == ["TYPE", "ROUTING", ";"] and layer and layer not in layers:
                layers.append(layer)
    return layers


def lef_obstructions(path, macro):
    # Outline and obstruction boxes of each layer, in database units
    units = 1000
    size = None
    boxes = {}
    inside = obstruction = False
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[:2] == ["DATABASE", "MICRONS"]:
                units = int(words[2])
            elif words[0] == "MACRO":
                inside = words[1] == macro
            elif not inside:
                continue
            elif words[0] == "SIZE":
                size = (round(float(words[1]) * units), round(float(words[3]) * units))
            elif words[0] == "OBS":
                obstruction = True
            elif obstruction and words[0] == "END":
                obstruction = False
            elif obstruction and words[0] == "LAYER":
                layer = words[1]
                boxes.setdefault(layer, [])
            elif obstruction and words[0] == "RECT":
                numbers = [round(float(word) * units) for word in words[1:5]]
                boxes[layer].append(kdb.Box(*numbers))
            elif obstruction and words[0] == "POLYGON":
                numbers = [round(float(word) * units) for word in words[1:] if word != ";"]
                points = [kdb.Point(numbers[index], numbers[index + 1]) for index in range(0, len(numbers) - 1, 2)]
                boxes[layer].append(kdb.Polygon(points))
    return units, size, boxes


def check_keepout(path, level, layers, failures):
    # The keep-out stays open on every layer, and the rest of the outline blocked
    setting = level_setting(level, "KEEPOUT_AREA")
    if not setting:
        print(f"check_views: {level} has no keep-out")
        return
    units, size, boxes = lef_obstructions(path, level)
    if size is None:
        failures.append(f"{level}: the LEF has no SIZE for {level}")
        return
    left, bottom, right, top = (round(float(value) * units) for value in setting.split())
    keepout = kdb.Region(kdb.Box(left, bottom, right, top))
    outline = kdb.Region(kdb.Box(0, 0, *size))
    rest = outline - keepout
    allowed = COVER_TOLERANCE * rest.area()
    print(f"check_views: {level} keep-out {setting} um, {keepout.area() / units ** 2:.1f} um2 "
          f"of {outline.area() / units ** 2:.1f} um2")

    # Every routing layer of the kit carries obstructions
    missing = [layer for layer in layers if layer not in boxes]
    if missing:
        failures.append(f"{level}: the LEF has no obstructions on {', '.join(missing)}")

    for layer, shapes in boxes.items():
        region = kdb.Region()
        for shape in shapes:
            region.insert(shape)
        region.merge()
        inside = (region & keepout).area()
        open_rest = (rest - region).area()
        print(f"check_views: {level} OBS {layer} {len(shapes)} shapes, {region.area() / units ** 2:.1f} um2, "
              f"{inside / units ** 2:.1f} um2 in the keep-out, {open_rest / units ** 2:.1f} um2 open outside it")
        if inside > 0:
            failures.append(f"{level}: OBS on {layer} covers {inside / units ** 2:.1f} um2 of the keep-out")
        if open_rest > allowed:
            failures.append(f"{level}: OBS on {layer} leaves {open_rest / units ** 2:.1f} um2 of the outline "
                            f"outside the keep-out open, over {allowed / units ** 2:.1f} um2")


def check_gds(path, level, failures):
    layout = kdb.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        failures.append(f"{level}: GDS top cells are {tops}, not {level}")
        return
    pattern = allowed_empty(level)
    top = layout.cell(level)
    empty = []
    allowed = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty():
            (allowed if pattern and pattern.fullmatch(cell.name) else empty).append(cell.name)
    count = len(list(top.called_cells()))
    print(f"check_views: {level} GDS holds {count} cells under {level}, {len(empty)} empty "
          f"besides those the flow allows ({', '.join(sorted(allowed)) or 'none'})")
    if empty:
        failures.append(f"{level}: GDS cells without shapes, so the GDS was not merged: {', '.join(sorted(empty))}")


def check_level(folder, level, ratios, layers, failures):
    print(f"check_views: {level} in {folder}")

    # Every view exists and holds something
    present = set()
    for name in view_files(level):
        path = os.path.join(folder, name)
        if not os.path.isfile(path):
            failures.append(f"{level}: {name} is missing")
        elif os.path.getsize(path) == 0:
            failures.append(f"{level}: {name} is empty")
        else:
            present.add(name)
            print(f"check_views: {level} {name} {os.path.getsize(path)} bytes")

    def skip(name, what):
        if name in present:
            return False
        print(f"check_views: {level} {what} not checked without {name}")
        return True

    # Take the ports from the final netlist
    if skip(f"{level}.v", "pins"):
        return
    ports = netlist_ports(os.path.join(folder, f"{level}.v"), level)
    if not ports:
        failures.append(f"{level}: {level}.v declares no ports of module {level}")
        return
    print(f"check_views: {level} netlist has {len(ports)} port bits")

    # Compare the LEF pins with the ports
    supplies = set()
    if not skip(f"{level}.lef", "LEF pins"):
        signals, supplies = lef_pins(os.path.join(folder, f"{level}.lef"), level)
        if compare_pins("LEF", signals, ports, failures, level):
            print(f"check_views: {level} LEF pins equal the ports, supplies {', '.join(sorted(supplies))}")
        check_keepout(os.path.join(folder, f"{level}.lef"), level, layers, failures)

    # Compare the supply netlist's ports with the ports and the LEF supplies
    if supplies and not skip(f"{level}_pg.v", "supply netlist ports"):
        expected = dict(ports)
        expected.update({name: "inout" for name in supplies})
        supply_ports = netlist_ports(os.path.join(folder, f"{level}_pg.v"), level)
        if compare_pins("supply netlist", supply_ports, expected, failures, level):
            print(f"check_views: {level} supply netlist ports equal the ports and LEF supplies")

    # Compare each corner's Liberty pins with the ports
    delays = {}
    for corner in CORNERS:
        name = f"{level}_{corner}.lib"
        if skip(name, f"{corner} Liberty"):
            continue
        try:
            top, cell = liberty_cell(read_liberty(os.path.join(folder, name)), level)
        except (IndexError, UnicodeDecodeError, OSError) as error:
            failures.append(f"{level}: {name} cannot be read ({type(error).__name__})")
            continue
        if cell is None:
            failures.append(f"{level}: {name} has no cell {level}")
            continue
        pins = liberty_pins(top, cell)
        found = {pin: group.attributes.get("direction", "") for pin, group in pins.items()}
        if compare_pins(f"{corner} Liberty", found, ports, failures, level):
            print(f"check_views: {level} {corner} Liberty pins equal the ports")
        delays[corner] = clock_to_output(pins)

    # Compare clock-to-output between the corners with the kit's flop
    if "slow" in delays and not delays["slow"]:
        failures.append(f"{level}: the slow Liberty has no clock-to-output arc")
    for corner, expected_ratio in ratios.items():
        if not delays.get("slow") or corner not in delays:
            continue
        common = sorted(set(delays["slow"]) & set(delays[corner]))
        lacking = sorted(set(delays["slow"]) ^ set(delays[corner]))
        if lacking:
            failures.append(f"{level}: clock-to-output arcs in only one of slow and {corner}: {', '.join(lacking[:8])}")
        if not common:
            continue
        ratio = statistics.median(delays[corner][pin] / delays["slow"][pin] for pin in common)
        low, high = expected_ratio * (1 - RATIO_TOLERANCE), expected_ratio * (1 + RATIO_TOLERANCE)
        print(f"check_views: {level} {corner} to slow clock-to-output ratio {ratio:.3f} over {len(common)} outputs, "
              f"kit {expected_ratio:.3f}, allowed {low:.3f} to {high:.3f}")
        if not low <= ratio <= high:
            failures.append(f"{level}: {corner} clock-to-output is {ratio:.3f} of slow, where the kit's flop gives "
                            f"{expected_ratio:.3f}; was the {corner} view written with another corner loaded?")

    # See that the GDS is merged
    if not skip(f"{level}.gds", "GDS cells"):
        check_gds(os.path.join(folder, f"{level}.gds"), level, failures)


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views of every level")
    parser.add_argument("--views", default="build/views", help="folder with one folder a level")
    parser.add_argument("--kit", default=os.environ.get("PLATFORM_DIR", "build/kit/asap7"),
                        help="run-time kit copy, for the reference flop")
    parser.add_argument("--levels", nargs="+", default=list(LEVELS))
    args = parser.parse_args()
    start = time.time()
    failures = []

    # Corner ratios of the kit's flop
    ratios, problem = kit_ratios(args.kit)
    if problem:
        print(f"check_views: FAIL {problem}")
        sys.exit(1)
    print("check_views: kit " + ", ".join(f"{corner} to slow {ratio:.3f}" for corner, ratio in ratios.items())
          + f" on {REFERENCE_FLOP}")

    # Routing layers of the kit
    layers = routing_layers(args.kit)
    if not layers:
        print(f"check_views: FAIL no technology LEF with routing layers in {args.kit}/lef")
        sys.exit(1)
    print(f"check_views: kit routing layers {' '.join(layers)}")

    for level in args.levels:
        check_level(os.path.join(args.views, level), level, ratios, layers, failures)

    for failure in failures:
        print(f"check_views: FAIL {failure}")
    verdict = "FAIL" if failures else "PASS"
    print(f"check_views: {verdict}, {len(args.levels)} levels, {len(failures)} faults, {time.time() - start:.0f} s")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
