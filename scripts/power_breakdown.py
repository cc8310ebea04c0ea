#!/usr/bin/env python3
"""Power breakdown of a sign-off run at its workload"""

import argparse
import json
import os
import re
import sys

TOLERANCE = 0.005          # totals against report.json
MATCH = 0.01               # the macro access part against a Liberty sum
# Clock ports named on the command line, for runs without clock periods
CLOCK_PORTS = []
DEFAULT_MACRO_MW = 2.0     # power.macro_mw in signoff/*.limits.toml

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
CLOCK_CELL = re.compile(r"^ICG")
CLOCK_NAME = re.compile(r"^(clkbuf|clkload|clkinv|cts_|u_icg$)")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
VT = re.compile(r"_ASAP7_75t_(R|L|SL)$")
VT_NAMES = {"R": "RVT (_R)", "L": "LVT (_L)", "SL": "SLVT (_SL)"}
GENERATE = re.compile(r"^g_\w+\[\d+\]$")
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|\\[ \t]*\r?\n|"(?:[^"\\\n]|\\.)*"|[(){}:;,]|[^\s(){}:;,"\\]+', re.S)
SCALE = {"": 1.0, "m": 1e-3, "u": 1e-6, "n": 1e-9, "p": 1e-12, "f": 1e-15}

CLOCK_RULE = ("clock tree = cells whose library name starts with ICG (clock gates), and cells whose instance "
              "name's last part starts with clkbuf, clkload, clkinv or cts_ or is u_icg (the clock tree "
              "synthesis names its buffers clkbuf_*); CKINVDC cells named rebuffer* sit on data nets and count "
              "as logic")
SEQ_RULE = "registers = cells whose library name starts with DFF, SDF, DHL, DLL or ASYNC_DFF (clock gates excluded)"


class Failure(Exception):
    pass


def progress(text):
    print(f"power_breakdown: {text}", file=sys.stderr, flush=True)


def need(path):
    if not os.path.isfile(path):
        raise Failure(f"missing file {path}")
    return path


def mw(watts):
    return watts * 1e3


# ---------------------------------------------------------------- Liberty

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def first(self, name, default=None):
        values = self.attributes.get(name)
        return values[0] if values else default

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(text):
    return text[1:-1] if len(text) >= 2 and text[0] == '"' and text[-1] == '"' else text


def read_liberty(path):
    need(path)
    with open(path) as handle:
        text = handle.read()
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        token = match.group(0)
        if token[0].isspace() or token.startswith("/*") or token.startswith("//") or token.startswith("\\"):
            continue
        tokens.append((token, match.start()))
    if position != len(text):
        raise Failure(f"{path}:{text.count(chr(10), 0, position) + 1}: cannot parse the Liberty text here")

    def fail(index, what):
        offset = tokens[index][1] if index < len(tokens) else len(text)
        raise Failure(f"{path}:{text.count(chr(10), 0, offset) + 1}: unparsed Liberty, {what}")

    def body(index, group):
        while index < len(tokens):
            token = tokens[index][0]
            if token == "}":
                return index + 1
            if token in "(){}:;,":
                fail(index, f"unexpected '{token}'")
            name = token
            if index + 1 >= len(tokens):
                fail(index, "statement cut short")
            mark = tokens[index + 1][0]
            if mark == ":":
                if index + 2 >= len(tokens):
                    fail(index, "attribute without a value")
                value = tokens[index + 2][0]
                if value in "(){}:;,":
                    fail(index + 2, f"attribute {name} without a value")
                index += 3
                # a value such as 1.0 + 2.0 is taken as its words joined
                while index < len(tokens) and tokens[index][0] not in "(){}:;," and \
                        index + 1 < len(tokens) and tokens[index + 1][0] not in ":(":
                    value += " " + tokens[index][0]
                    index += 1
                if index < len(tokens) and tokens[index][0] == ";":
                    index += 1
                group.attributes.setdefault(name, []).append(unquote(value))
            elif mark == "(":
                index += 2
                args = []
                while index < len(tokens) and tokens[index][0] != ")":
                    if tokens[index][0] != ",":
                        if tokens[index][0] in "(){}:;":
                            fail(index, f"unexpected '{tokens[index][0]}' in the arguments of {name}")
                        args.append(unquote(tokens[index][0]))
                    index += 1
                if index >= len(tokens):
                    fail(index, f"arguments of {name} not closed")
                index += 1
                if index < len(tokens) and tokens[index][0] == "{":
                    child = Group(name, args)
                    group.groups.append(child)
                    index = body(index + 1, child)
                else:
                    if index < len(tokens) and tokens[index][0] == ";":
                        index += 1
                    group.attributes.setdefault(name, []).append(args)
            else:
                fail(index + 1, f"'{name}' followed by '{mark}'")
        if group.kind != "(file)":
            fail(index, f"group {group.kind} not closed")
        return index

    root = Group("(file)", [])
    body(0, root)
    libraries = root.children("library")
    if len(libraries) != 1:
        raise Failure(f"{path}: want one library group, found {len(libraries)}")
    return libraries[0]


def unit_scale(text, unit, path):
    match = re.fullmatch(r"\s*([0-9.eE+-]+)\s*([munpf]?)" + unit + r"\s*", text or "", re.I)
    if not match:
        raise Failure(f"{path}: cannot read the unit '{text}' ({unit})")
    return float(match.group(1)) * SCALE[match.group(2).lower()]


def table_mean(group, path):
    values = []
    for entry in group.attributes.get("values", []):
        for item in (entry if isinstance(entry, list) else [entry]):
            for number in item.replace("\\", " ").split(","):
                if number.strip():
                    try:
                        values.append(float(number))
                    except ValueError:
                        raise Failure(f"{path}: cannot read the power table value '{number}'")
    if not values:
        raise Failure(f"{path}: a power table without values")
    return sum(values) / len(values), max(values) - min(values)


class PinPower:
    """One internal_power group of a pin or bus: its energy per toggle and when."""

    def __init__(self, energy, when, related, flat):
        self.energy = energy
        self.when = when
        self.related = related
        self.flat = flat


class MacroView:
    def __init__(self, path, library, cell):
        self.path = path
        self.name = unquote(cell.args[0])
        self.memory = bool(cell.children("memory"))
        self.pins = {}        # name -> dict(direction, clock, width, powers)
        voltage = unit_scale(library.first("voltage_unit"), "V", path)
        cap = library.attributes.get("capacitive_load_unit")
        if not cap or len(cap[0]) != 2:
            raise Failure(f"{path}: no capacitive_load_unit")
        cap_scale = float(cap[0][0]) * {"pf": 1e-12, "ff": 1e-15, "nf": 1e-9}[cap[0][1].lower()]
        # Liberty's internal energy unit is voltage_unit squared times capacitive_load_unit
        self.energy_unit = voltage * voltage * cap_scale
        self.energy_unit_text = f"{library.first('voltage_unit')}^2 x {cap[0][0]} {cap[0][1]}"
        leakage_unit = unit_scale(library.first("leakage_power_unit"), "W", path)
        self.leakage_w = float(cell.first("cell_leakage_power", 0.0)) * leakage_unit
        bus_types = {}
        for kind in library.children("type"):
            bus_types[kind.args[0]] = int(kind.first("bit_width", 1))
        for group in cell.groups:
            if group.kind not in ("pin", "bus"):
                continue
            name = unquote(group.args[0])
            width = 1
            if group.kind == "bus":
                width = bus_types.get(group.first("bus_type"))
                if width is None:
                    raise Failure(f"{path}: bus {name} of unknown type {group.first('bus_type')}")
            powers = []
            for power in group.children("internal_power"):
                energies = []
                flat = True
                for kind in ("rise_power", "fall_power"):
                    for table in power.children(kind):
                        mean, spread = table_mean(table, path)
                        energies.append(mean)
                        flat = flat and spread == 0
                if not energies:
                    continue
                # the power tool takes the mean of the rise and fall energies for each toggle
                powers.append(PinPower(sum(energies) / len(energies) * self.energy_unit,
                                       power.first("when"), power.first("related_pin"), flat))
            self.pins[name] = {"direction": group.first("direction"), "clock": group.first("clock") == "true",
                               "width": width, "bus": group.kind == "bus", "powers": powers}

    def clock_pins(self):
        return [name for name, pin in self.pins.items() if pin["clock"]]

    def bits(self, name):
        pin = self.pins[name]
        return [f"{name}[{bit}]" for bit in range(pin["width"])] if pin["bus"] else [name]


def when_duty(expression, duties, path):
    """Probability that a when expression holds, from pin duties taken as independent."""
    text = expression.replace("(", " ( ").replace(")", " ) ").replace("!", " ! ").replace("&", " & ") \
        .replace("|", " | ").replace("*", " & ").replace("+", " | ")
    words = text.split()
    position = [0]

    def atom():
        if position[0] >= len(words):
            raise Failure(f"{path}: cannot read the when expression '{expression}'")
        word = words[position[0]]
        position[0] += 1
        if word == "!":
            return 1.0 - atom()
        if word == "(":
            value = either()
            if position[0] >= len(words) or words[position[0]] != ")":
                raise Failure(f"{path}: cannot read the when expression '{expression}'")
            position[0] += 1
            return value
        if word in duties:
            return duties[word]
        raise Failure(f"{path}: the when expression '{expression}' names {word}, which has no activity")

    def both():
        value = atom()
        while position[0] < len(words) and words[position[0]] == "&":
            position[0] += 1
            value *= atom()
        return value

    def either():
        value = both()
        while position[0] < len(words) and words[position[0]] == "|":
            position[0] += 1
            value = 1.0 - (1.0 - value) * (1.0 - both())
        return value

    value = either()
    if position[0] != len(words):
        raise Failure(f"{path}: cannot read the when expression '{expression}'")
    return value


# ---------------------------------------------------------------- one level

def read_instances(path):
    need(path)
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Failure(f"{path}:1: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise Failure(f"{path}:{number}: unparsed line, {len(fields)} fields")
            try:
                internal, switching, leakage, total = (float(field) for field in fields[2:])
            except ValueError:
                raise Failure(f"{path}:{number}: unparsed line, a power that is not a number")
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                raise Failure(f"{path}:{number}: total is not internal + switching + leakage")
            rows.append((fields[0], fields[1], internal, switching, leakage, total))
    progress(f"read {path}: {len(rows)} instances")
    return rows


def read_activity(path, wanted):
    """Pin and port activity; keeps ports and the pins of the wanted instances."""
    need(path)
    ports, pins = {}, {}
    depth = 0
    count = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if depth:
                depth += line.count("{") - line.count("}")
                continue
            if not line.strip():
                continue
            match = ACTIVITY.match(line)
            if not match:
                if line.startswith("foreach "):
                    depth = line.count("{") - line.count("}")
                    continue
                raise Failure(f"{path}:{number}: unparsed line")
            try:
                toggles, duty = float(match.group(2)), float(match.group(3))
            except ValueError:
                raise Failure(f"{path}:{number}: unparsed line, activity that is not a number")
            count += 1
            name = match.group(1).replace("\\", "")
            instance, dot, pin = name.rpartition(".")
            if not dot:
                ports[name] = (toggles, duty)
            elif instance in wanted:
                pins.setdefault(instance, {})[pin] = (toggles, duty)
    if depth:
        raise Failure(f"{path}: a block is not closed")
    progress(f"read {path}: {count} pins and ports")
    return ports, pins


def flat_key(name):
    if name.startswith("_"):
        return "_N_ (synthesis cells without a hierarchical name)"
    stem = re.split(r"[\d$]", name)[0].rstrip("_")
    return f"{stem}* (no hierarchy)"


class Level:
    def __init__(self, folder, macro_mw, partition_override=None, seen=()):
        self.folder = os.path.abspath(folder)
        self.macro_mw = macro_mw
        report_path = need(os.path.join(self.folder, "report.json"))
        try:
            with open(report_path) as handle:
                self.report = json.load(handle)
        except json.JSONDecodeError as error:
            raise Failure(f"{report_path}: unparsed JSON ({error})")
        progress(f"read {report_path}")
        self.name = self.report.get("name", os.path.basename(self.folder))
        self.figures = self.report.get("figures", {})
        for key in ("power_mw", "macro_power_mw"):
            if key not in self.figures:
                raise Failure(f"{report_path}: no figure {key}")
        checks = self.report.get("checks", {})
        self.run_text = ""
        for item in checks.get("power", {}).get("items", []):
            if item.get("name") == "total":
                self.run_text = item.get("text", "")
        levels = [item["name"] for item in checks.get("levels", {}).get("items", [])]

        # the Liberty views of the macros, as the power tool read them
        power = os.path.join(self.folder, "power")
        lib_paths = sorted(os.path.join(power, name) for name in os.listdir(power)
                           if re.fullmatch(r"macro\d+\.lib", name)) if os.path.isdir(power) else []
        if not lib_paths:
            raise Failure(f"missing file {os.path.join(power, 'macro0.lib')}")
        self.views = {}
        for path in lib_paths:
            library = read_liberty(path)
            for cell in library.children("cell"):
                view = MacroView(path, library, cell)
                self.views[view.name] = view
            progress(f"read {path}: cells {', '.join(unquote(c.args[0]) for c in library.children('cell'))}")

        self.rows = read_instances(os.path.join(power, "instances.tsv"))
        cells = {row[1] for row in self.rows}
        self.partition_cells = {name for name in levels if name in cells}
        self.memory_cells = {name for name, view in self.views.items() if view.memory and name in cells}
        other = {name for name in self.views if name in cells} - self.partition_cells - self.memory_cells
        if other:
            raise Failure(f"{self.folder}: macro cells {sorted(other)} are neither memories nor hardened levels")
        self.macros = [row for row in self.rows if row[1] in self.memory_cells]
        self.partitions = [row for row in self.rows if row[1] in self.partition_cells]
        self.ports, self.pins = read_activity(os.path.join(self.folder, "activity", "activity.tcl"),
                                              {row[0] for row in self.macros})

        # hardened partitions at their own run's power
        self.children = {}
        for cell in sorted(self.partition_cells):
            folder = partition_override or self.sibling(cell)
            if os.path.abspath(folder) in seen:
                raise Failure(f"{folder}: the levels refer to each other")
            progress(f"{self.name} places {cell}; reading its run in {folder}")
            self.children[cell] = Level(folder, macro_mw, None, tuple(seen) + (self.folder,))
        self.analyse()

    def sibling(self, cell):
        parent, base = os.path.split(self.folder)
        suffix = base[len(self.name):] if base.startswith(self.name) else ""
        for name in (cell + suffix, cell):
            if os.path.isfile(os.path.join(parent, name, "report.json")):
                return os.path.join(parent, name)
        raise Failure(f"missing file {os.path.join(parent, cell, 'report.json')} (the run of the hardened "
                      f"level {cell}; give it with --partition)")

    # ------------------------------------------------------------ analysis

    def ck_edges(self):
        """Toggle rate of the fastest clock port (two edges a cycle)."""
        clocks = [key[len("period_"):-len("_ns")] for key in self.figures
                  if key.startswith("period_") and key.endswith("_ns") and key != "period_ns"]
        if not clocks and CLOCK_PORTS:
            # A run of the power checks alone records no clock periods
            clocks = list(CLOCK_PORTS)
        rates = [(self.ports[name][0], name) for name in clocks if name in self.ports]
        if not rates:
            raise Failure(f"{self.folder}: no activity for the clock ports {clocks}")
        return max(rates)

    def analyse(self):
        self.ck_rate, self.ck_name = self.ck_edges()
        self.groups = {}
        self.units = {}
        self.vt = {}
        self.macro_rows = []
        self.access = {"scalar": 0.0, "bus": 0.0, "tool": 0.0}
        self.pin_power = {}

        def add(table, key, internal, switching, leakage, cells=1):
            entry = table.setdefault(key, [0, 0.0, 0.0, 0.0])
            entry[0] += cells
            entry[1] += internal
            entry[2] += switching
            entry[3] += leakage

        # units that hold a memory macro get a row of their own inside their generate block
        holders = set()
        for row in self.macros:
            parts = row[0].split(".")
            if len(parts) > 2 and GENERATE.match(parts[0]) and parts[1].startswith("u_"):
                holders.add(parts[0] + "." + parts[1])
        split_blocks = {holder.split(".")[0] for holder in holders}

        for instance, cell, internal, switching, leakage, total in self.rows:
            parts = instance.split(".")
            if cell in self.partition_cells:
                key = re.sub(r"\d+$", "*", instance) + f" (hardened {cell})"
            elif len(parts) == 1:
                key = flat_key(instance) if not PHYSICAL.match(cell) else "(physical cells: filler, tap, decap)"
            elif parts[0] + "." + parts[1] in holders:
                key = parts[0] + "." + parts[1]
            elif parts[0] in split_blocks:
                key = parts[0] + " (rest)"
            else:
                key = parts[0]
            if cell in self.partition_cells:
                child = self.children[cell]
                add(self.units, key, 0.0, 0.0, 0.0)
                self.units[key][1] += child.total_w()  # counted whole, at the partition run's power
                add(self.groups, "hardened partitions", child.total_w(), 0.0, 0.0)
                continue
            add(self.units, key, internal, switching, leakage)
            if cell in self.memory_cells:
                self.split_macro(instance, cell, internal, switching, leakage)
                continue
            last = parts[-1]
            if CLOCK_CELL.match(cell) or CLOCK_NAME.match(last):
                group = "clock tree"
            elif SEQUENTIAL.match(cell):
                group = "registers"
            else:
                group = "logic"
            add(self.groups, group, internal, switching, leakage, 0 if PHYSICAL.match(cell) else 1)
            if not PHYSICAL.match(cell):
                vt = VT.search(cell)
                add(self.vt, VT_NAMES[vt.group(1)] if vt else "other", 0.0, 0.0, leakage)

        ir = self.macro_mw * 1e-3
        add(self.groups, "IR allowance per macro", 0.0, 0.0, 0.0, 0)
        self.groups["IR allowance per macro"][0] = len(self.macros)
        self.groups["IR allowance per macro"][1] = ir * len(self.macros)
        for row in self.macros:
            key = self.unit_of(row[0])
            self.units[key][1] += ir
        self.macro_groups = ["macro clock pins", "macro access", "macro leakage", "IR allowance per macro"]

    def unit_of(self, instance):
        parts = instance.split(".")
        for key in self.units:
            if key == parts[0] + "." + parts[1] or key == parts[0]:
                return key
        raise Failure(f"{self.folder}: macro {instance} has no unit")

    def split_macro(self, instance, cell, internal, switching, leakage):
        view = self.views[cell]
        activity = self.pins.get(instance)
        if activity is None:
            raise Failure(f"{self.folder}: no activity for the pins of macro {instance}")
        duties = {}
        for name in view.pins:
            for bit in view.bits(name):
                if bit not in activity:
                    raise Failure(f"{self.folder}: no activity for {instance}.{bit}")
                duties[bit] = activity[bit][1]
        clock_w = {}
        scalar_w = bus_w = 0.0
        for name, pin in view.pins.items():
            pin_w = 0.0
            for index, power in enumerate(pin["powers"]):
                weight = when_duty(power.when, duties, view.path) if power.when else 1.0
                group_w = sum(power.energy * weight * activity[bit][0] for bit in view.bits(name))
                key = (cell, name, index)
                self.pin_power[key] = self.pin_power.get(key, 0.0) + group_w
                pin_w += group_w
            if pin["clock"]:
                clock_w[name] = pin_w
            elif pin["bus"]:
                bus_w += pin_w
            else:
                scalar_w += pin_w
        clock_total = sum(clock_w.values())
        tool_access = internal - clock_total
        if tool_access < -TOLERANCE * clock_total:
            raise Failure(f"{self.folder}: macro {instance} has {mw(internal):.4f} mW internal, under the "
                          f"{mw(clock_total):.4f} mW that its Liberty charges its clock pins at their activity")
        self.access["scalar"] += scalar_w
        self.access["bus"] += bus_w
        self.access["tool"] += tool_access
        for group, (i, s, l) in (("macro clock pins", (clock_total, 0.0, 0.0)),
                                 ("macro access", (tool_access, switching, 0.0)),
                                 ("macro leakage", (0.0, 0.0, leakage))):
            entry = self.groups.setdefault(group, [0, 0.0, 0.0, 0.0])
            entry[0] += 1
            entry[1] += i
            entry[2] += s
            entry[3] += l
        self.vt.setdefault("macro (no suffix)", [0, 0.0, 0.0, 0.0])
        self.vt["macro (no suffix)"][0] += 1
        self.vt["macro (no suffix)"][3] += leakage
        clocks = view.clock_pins()
        read_clock = next((p for p in clocks if p.startswith("r")), None)
        write_clock = next((p for p in clocks if p.startswith("w")), None)
        enables = {}
        for clock in clocks:
            related = [name for name, pin in view.pins.items()
                       if not pin["clock"] and not pin["bus"] and pin["direction"] == "input"
                       and name.startswith(clock[0]) and "en" in name]
            if len(related) != 1:
                raise Failure(f"{view.path}: cannot tell the enable of clock pin {clock} (found {related})")
            enables[clock] = related[0]
        if not read_clock or not write_clock:
            raise Failure(f"{view.path}: want a read and a write clock pin, found {clocks}")
        # energy an edge: from the measured figure where the pin toggles, else the Liberty's groups
        energy = {clock: clock_w[clock] / activity[clock][0] if activity[clock][0] > 0 else
                  sum(p.energy for p in view.pins[clock]["powers"]) for clock in clocks}
        self.macro_rows.append({
            "instance": instance, "cell": cell,
            "read_share": activity[enables[read_clock]][1], "write_share": activity[enables[write_clock]][1],
            "read_clock": read_clock, "write_clock": write_clock,
            "read_enable": enables[read_clock], "write_enable": enables[write_clock],
            "rclk_rate": activity[read_clock][0], "wclk_rate": activity[write_clock][0],
            "rclk_w": clock_w[read_clock], "wclk_w": clock_w[write_clock],
            "rclk_energy": energy[read_clock], "wclk_energy": energy[write_clock],
            "access_w": tool_access + switching, "leakage_w": leakage,
            "scalar_w": scalar_w, "bus_w": bus_w,
        })

    # ------------------------------------------------------------ figures

    def access_verdict(self):
        tool, scalar, bus = self.access["tool"], self.access["scalar"], self.access["bus"]
        # the tool keeps single precision, about 1e-7 of the clock pins' figure
        floor = 1e-5 * self.groups.get("macro clock pins", [0, 0.0])[1]
        if abs(tool - scalar) <= MATCH * scalar + floor:
            return "scalar"
        if abs(tool - scalar - bus) <= MATCH * (scalar + bus) + floor:
            return "all"
        return "neither"

    def total_w(self):
        return sum(entry[1] + entry[2] + entry[3] for entry in self.groups.values())

    def instance_sums(self):
        return [sum(row[index] for row in self.rows) for index in (2, 3, 4)]

    def gating(self):
        """Estimate: each macro clock pin toggling only in cycles its port is enabled."""
        full = write = 0.0
        for row in self.macro_rows:
            read_gated = row["rclk_energy"] * self.ck_rate * row["read_share"]
            write_gated = row["wclk_energy"] * self.ck_rate * row["write_share"]
            full += max(row["rclk_w"] - read_gated, 0.0) + max(row["wclk_w"] - write_gated, 0.0)
            write += max(row["wclk_w"] - write_gated, 0.0)
        child_full = sum(child.gating()[0] * self.count_of(cell) for cell, child in self.children.items())
        child_write = sum(child.gating()[1] * self.count_of(cell) for cell, child in self.children.items())
        return full + child_full, write + child_write, full, write

    def count_of(self, cell):
        return sum(1 for row in self.partitions if row[1] == cell)

    def checks(self):
        """Rows of (figure, script, report.json, relative difference, fatal)."""
        internal, switching, leakage = self.instance_sums()
        figures = self.figures
        macro_script = sum(self.groups.get(g, [0, 0, 0, 0])[1] + self.groups.get(g, [0, 0, 0, 0])[2] +
                           self.groups.get(g, [0, 0, 0, 0])[3] for g in self.macro_groups) + \
            sum(self.groups.get("hardened partitions", [0, 0.0, 0, 0])[1:])
        rows = [("power_mw", mw(self.total_w()), figures["power_mw"], True),
                ("macro_power_mw", mw(macro_script), figures["macro_power_mw"], True)]
        for key, value in (("internal_power_mw", internal), ("switching_power_mw", switching),
                           ("leakage_power_mw", leakage)):
            if key in figures:
                rows.append((key, mw(value), figures[key], True))
        tool_names = {"clock_power_mw": "clock tree", "sequential_power_mw": "registers",
                      "combinational_power_mw": "logic"}
        for key, group in tool_names.items():
            if key in figures:
                entry = self.groups.get(group, [0, 0.0, 0.0, 0.0])
                rows.append((key + " (tool's group)", mw(sum(entry[1:])), figures[key], False))
        out = []
        for name, script, report, fatal in rows:
            difference = (script - report) / report if report else (0.0 if script == 0 else float("inf"))
            out.append((name, script, report, difference, fatal))
        return out

    def implied_macro_mw(self):
        rows = sum(row[5] for row in self.macros)
        parts = sum(child.total_w() * self.count_of(cell) for cell, child in self.children.items())
        if not self.macros:
            return None
        return (self.figures["macro_power_mw"] * 1e-3 - rows - parts) / len(self.macros) * 1e3


# ---------------------------------------------------------------- output

class Table:
    def __init__(self, title, columns, compare=None, digits=None):
        self.title = title
        self.digits = digits or {}     # column index -> decimals, else chosen by size
        self.columns = columns       # header names; the first is the key
        self.rows = []
        self.compare = compare       # index of the column compared with the baseline
        self.notes = []

    def add(self, key, *values):
        self.rows.append([key] + list(values))


def number(value, digits=None):
    if value is None:
        return "-"
    if isinstance(value, str):
        return value
    if isinstance(value, int):
        return f"{value:,}"
    if digits is None:
        digits = 2 if abs(value) >= 1 or value == 0 else 3 if abs(value) >= 0.1 else 4
    text = f"{value:,.{digits}f}"
    return text[1:] if text.startswith("-") and not text.strip("-0.,") else text


def rst_text(text):
    text = text.replace("\\", "\\\\").replace("*", "\\*").replace("`", "\\`").replace("|", "\\|")
    return re.sub(r"(\w)_(?=\W|$)", r"\1\\_", text)


def render(table, base, rst):
    columns = list(table.columns)
    rows = [list(row) for row in table.rows]
    if base is not None and table.compare is not None:
        base_rows = {row[0]: row for row in base.rows}
        name = table.columns[table.compare]
        columns += [f"{name}, baseline", "change"]
        keys = {row[0] for row in rows}
        for row in rows:
            old = base_rows.get(row[0])
            old_value = old[table.compare] if old else None
            new_value = row[table.compare]
            change = new_value - old_value if isinstance(new_value, float) and isinstance(old_value, float) else None
            row += [old_value, change]
        for row in base.rows:
            if row[0] not in keys:
                rows.append([row[0]] + [None] * (len(table.columns) - 1) + [row[table.compare], None])
    digits = dict(table.digits)
    if base is not None and table.compare is not None and table.compare in digits:
        digits[len(table.columns)] = digits[len(table.columns) + 1] = digits[table.compare]
    text_rows = [[str(row[0])] + [number(value, digits.get(index)) for index, value in enumerate(row[1:], 1)]
                 for row in rows]
    lines = []
    if rst:
        lines.append(f".. list-table:: {rst_text(table.title)}")
        lines.append("   :header-rows: 1")
        lines.append("")
        for row in [columns] + text_rows:
            for index, cell in enumerate(row):
                lines.append(("   * - " if index == 0 else "     - ") + (rst_text(cell) if cell != "" else " "))
        for note in table.notes:
            lines.append("")
            lines.append(rst_text(note))
    else:
        lines.append(table.title)
        lines.append("-" * len(table.title))
        widths = [max(len(str(row[index])) for row in [columns] + text_rows) for index in range(len(columns))]
        for number_row, row in enumerate([columns] + text_rows):
            cells = [str(cell).ljust(widths[0]) if index == 0 else str(cell).rjust(widths[index])
                     for index, cell in enumerate(row)]
            lines.append("  ".join(cells).rstrip())
            if number_row == 0:
                lines.append("  ".join("-" * width for width in widths))
        for note in table.notes:
            lines.append(note)
    lines.append("")
    return "\n".join(lines)


def aggregate(key):
    return re.sub(r"\[\d+\]", "[*]", key)


def tables(level, per_index):
    out = []
    total = level.total_w()

    # checks
    table = Table(f"{level.name}: figures against report.json", ["figure", "script", "report.json", "difference %"],
                  digits={1: 2, 2: 2, 3: 3})
    for name, script, report, difference, fatal in level.checks():
        table.add(name, script, report, difference * 100)
    implied = level.implied_macro_mw()
    if implied is not None:
        table.notes.append(f"IR allowance used: {level.macro_mw:.3f} mW a macro; report.json's macro_power_mw "
                           f"implies {implied:.3f} mW a macro.")
    table.notes.append("The rows marked (tool's group) compare this script's groups with the power tool's own "
                       "clock, sequential and combinational groups; they are shown, not checked.")
    out.append(table)

    # by group
    table = Table(f"{level.name}: power by group at the workload", ["group", "cells", "internal mW", "switching mW",
                                                                    "leakage mW", "total mW", "share %"], compare=5)
    order = ["hardened partitions", "macro clock pins", "macro access", "macro leakage", "IR allowance per macro",
             "clock tree", "registers", "logic"]
    for group in order:
        if group in level.groups:
            cells, internal, switching, leakage = level.groups[group]
            value = internal + switching + leakage
            table.add(group, cells, mw(internal), mw(switching), mw(leakage), mw(value), value / total * 100)
    internal = sum(entry[1] for entry in level.groups.values())
    switching = sum(entry[2] for entry in level.groups.values())
    leakage = sum(entry[3] for entry in level.groups.values())
    table.add("total", sum(level.groups[g][0] for g in ("clock tree", "registers", "logic") if g in level.groups)
              + len(level.macros) + len(level.partitions), mw(internal), mw(switching), mw(leakage), mw(total), 100.0)
    if level.partitions:
        table.notes.append("Hardened partitions count whole at their own run's power, in the internal column.")
    table.notes.append("Rules: " + CLOCK_RULE + "; " + SEQ_RULE + "; logic = every other standard cell.")
    out.append(table)

    if level.children:
        table = Table(f"{level.name}: power by group, each hardened partition expanded", ["group", "cells",
                      "total mW", "share %"], compare=2)
        expanded = {group: [entry[0], sum(entry[1:])] for group, entry in level.groups.items()
                    if group != "hardened partitions"}
        for cell, child in level.children.items():
            copies = level.count_of(cell)
            for group, entry in child.groups.items():
                row = expanded.setdefault(group, [0, 0.0])
                row[0] += entry[0] * copies
                row[1] += sum(entry[1:]) * copies
        for group in order[1:]:
            if group in expanded:
                table.add(group, expanded[group][0], mw(expanded[group][1]), expanded[group][1] / total * 100)
        table.add("total", sum(expanded[g][0] for g in ("clock tree", "registers", "logic") if g in expanded) +
                  sum(expanded[g][0] for g in ("macro clock pins",) if g in expanded),
                  mw(sum(row[1] for row in expanded.values())), 100.0)
        table.notes.append(f"The top's own groups plus each hardened partition's groups times its copies "
                           f"({', '.join(f'{level.count_of(c)} x {c}' for c in level.children)}).")
        out.append(table)

    # leakage by threshold voltage
    table = Table(f"{level.name}: leakage by threshold voltage (own cells)", ["flavour", "cells", "leakage mW",
                                                                               "share %"], compare=2)
    own_leakage = sum(entry[3] for entry in level.vt.values())
    for flavour in ["RVT (_R)", "LVT (_L)", "SLVT (_SL)", "macro (no suffix)", "other"]:
        if flavour in level.vt:
            cells, _, _, value = level.vt[flavour]
            table.add(flavour, cells, mw(value), value / own_leakage * 100 if own_leakage else 0.0)
    if level.partitions:
        table.notes.append("The hardened partitions' leakage is in their own run's table.")
    out.append(table)

    # by unit
    table = Table(f"{level.name}: power by unit at the workload", ["unit", "copies", "cells", "macros mW",
                                                                   "other mW", "total mW", "share %"], compare=5)
    macro_by_unit = {}
    for row in level.macros:
        key = level.unit_of(row[0])
        macro_by_unit[key] = macro_by_unit.get(key, 0.0) + row[5] + level.macro_mw * 1e-3
    for row in level.partitions:
        key = re.sub(r"\d+$", "*", row[0]) + f" (hardened {row[1]})"
        macro_by_unit[key] = macro_by_unit.get(key, 0.0) + level.children[row[1]].total_w()
    merged = {}
    for key, (cells, internal, switching, leakage) in level.units.items():
        label = key if per_index else aggregate(key)
        entry = merged.setdefault(label, [0, 0, 0.0, 0.0])
        entry[0] += cells if "(hardened " in key else 1
        entry[1] += cells
        entry[2] += macro_by_unit.get(key, 0.0)
        entry[3] += internal + switching + leakage
    for label, (copies, cells, macros, value) in sorted(merged.items(), key=lambda item: -item[1][3]):
        table.add(label, copies, cells, mw(macros), mw(value - macros),
                  mw(value), value / total * 100)
    table.notes.append("Units are the first part of each instance name; inside a generate block (g_x[i]) a unit "
                       "that holds a memory macro has its own row and the rest of the block another. Names "
                       "without hierarchy are grouped by their stem. Macros include the IR allowance; "
                       "[*] rows add up every index (copies).")
    out.append(table)
    return out


def macro_tables(level):
    out = []
    if not level.macro_rows:
        return out
    views = {row["cell"] for row in level.macro_rows}
    table = Table(f"{level.name}: macro Liberty, internal power by pin at the workload",
                  ["pin", "energy pJ a toggle", "when", "mW, all macros", "in the sign-off figure"],
                  digits={1: 3})
    verdict = level.access_verdict()
    for cell in sorted(views):
        view = level.views[cell]
        for name, pin in view.pins.items():
            for index, power in enumerate(pin["powers"]):
                label = f"{name}[{pin['width']}]" if pin["bus"] else name
                counted = pin["clock"] or verdict == "all" or (verdict == "scalar" and not pin["bus"])
                table.add(label, power.energy / 1e-12, power.when or "always",
                          mw(level.pin_power.get((cell, name, index), 0.0)),
                          "yes" if counted else ("no" if verdict != "neither" else "unknown"))
        first = level.macro_rows[0]
        per_macro = first["rclk_energy"] * level.ck_rate + first["wclk_energy"] * level.ck_rate
        table.notes.append(
            f"Method: {cell} from {os.path.relpath(view.path, level.folder)}; energy unit {view.energy_unit_text}. "
            f"A pin's power is its internal_power energy (mean of rise and fall, mean of the table, as the power "
            f"tool takes it) times its toggles a second from activity.tcl, times the duty of its when condition. "
            f"The clock pins {', '.join(view.clock_pins())} carry no when condition, so every edge is charged "
            f"whatever the enables: {first['rclk_energy'] / 1e-12:.3f} pJ an edge x {level.ck_rate:.5g} edges/s "
            f"= {mw(first['rclk_energy'] * level.ck_rate):.3f} mW a pin, {mw(per_macro):.3f} mW a macro "
            f"({mw(per_macro * 2.2e9 / level.ck_rate):.3f} mW at exactly 1.1 GHz). Pins without internal "
            f"power (rdata_out) cost nothing in the macro; their nets' switching counts as access. "
            f"{'Every table is flat over slew.' if all(p.flat for pin in view.pins.values() for p in pin['powers']) else 'Some tables vary with slew; their mean is used, so those pins are approximate.'} "
            f"Each clock pin's enable is the scalar input named after it ({first['read_enable']} for "
            f"{first['read_clock']}, {first['write_enable']} for {first['write_clock']}).")
        tool = level.access["tool"]
        scalar, bus = level.access["scalar"], level.access["bus"]
        if verdict == "scalar":
            verdict = (f"equals the Liberty's scalar pins ({mw(scalar):.4f} mW) within 1%; the bus pins' groups "
                       f"(addresses, data, mask), {mw(bus):.4f} mW at the measured activity, are not in the "
                       f"sign-off figure")
        elif verdict == "all":
            verdict = f"equals the Liberty's non-clock pins ({mw(scalar + bus):.4f} mW) within 1%"
        else:
            verdict = (f"matches neither the scalar pins ({mw(scalar):.4f} mW) nor all non-clock pins "
                       f"({mw(scalar + bus):.4f} mW); it is shown as the tool reported it")
        table.notes.append(f"Access: the tool's macro internal power less the clock pins' part is "
                           f"{mw(tool):.4f} mW, which {verdict}.")
        out.append(table)

    table = Table(f"{level.name}: macros, reads, writes and clock pins at the workload",
                  ["macro", "read %", "write %", "rclk toggles/s", "wclk toggles/s", "clock pins mW",
                   "access mW", "leakage mW"], digits={5: 3, 6: 4, 7: 3})
    for row in level.macro_rows:
        table.add(row["instance"], row["read_share"] * 100, row["write_share"] * 100,
                  f"{row['rclk_rate']:.5g}", f"{row['wclk_rate']:.5g}", mw(row["rclk_w"] + row["wclk_w"]),
                  mw(row["access_w"]), mw(row["leakage_w"]))
    table.notes.append(f"Read and write shares are the duty (share of time high) of each macro's "
                       f"{level.macro_rows[0]['read_enable']} and {level.macro_rows[0]['write_enable']} pins, "
                       f"i.e. the share of cycles with a read and with a write. {level.ck_name} toggles "
                       f"{level.ck_rate:.5g} times a second in the workload run.")
    out.append(table)
    return out


def gating_table(level):
    full, write, own_full, own_write = level.gating()
    total = level.total_w()
    table = Table(f"{level.name}: ESTIMATE of gating the macro clock pins at the workload",
                  ["case", "power mW", "saving mW", "saving %"], compare=1)
    table.add("as signed off", mw(total), 0.0, 0.0)
    table.add("each clock pin gated by its port enable", mw(total - full), mw(full), full / total * 100)
    table.add("write clocks gated only", mw(total - write), mw(write), write / total * 100)
    table.notes.append(
        "ESTIMATE, not a sign-off figure: each macro clock pin is charged its Liberty energy an edge only in "
        "the share of cycles its port's enable is high (read share for rclk, write share for wclk), at the "
        f"{level.ck_name} rate of the run; nothing else changes.")
    if level.children:
        parts = ", ".join(f"{level.count_of(cell)} x {cell} ({mw(child.total_w() - child.gating()[0]):.2f} mW "
                          f"each gated, {mw(child.total_w() - child.gating()[1]):.2f} mW write clocks only)"
                          for cell, child in level.children.items())
        table.notes.append(f"Computed as {parts} + the top's own cells and IR allowances unchanged + its own "
                           f"macros gated (saving {mw(own_full):.2f} mW, write clocks only {mw(own_write):.2f} mW).")
    table.notes.append("Left out: the clock gates' own power and area, their enable timing, and the energy a "
                       "real register file spends on a read or a write, which this Liberty view does not model.")
    return table


def report(level, base, rst, per_index):
    out = []
    header = (f"{level.name}: {level.folder}\n{level.run_text}\n")
    if base is not None:
        header += f"compared with: {base.folder}\n"
    out.append(header)
    mine = tables(level, per_index) + macro_tables(level) + [gating_table(level)]
    theirs = {}
    if base is not None:
        for table in tables(base, per_index) + macro_tables(base) + [gating_table(base)]:
            theirs[table.title.split(": ", 1)[1]] = table
    for table in mine:
        out.append(render(table, theirs.get(table.title.split(": ", 1)[1]), rst))
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("folder", help="a whole sign-off run's output folder (build/signoff/LEVEL)")
    parser.add_argument("baseline", nargs="?", help="a second folder of the same level to compare against")
    parser.add_argument("--rst", action="store_true", help="print reStructuredText list-tables")
    parser.add_argument("--per-index", action="store_true", help="one unit row per generate index")
    parser.add_argument("--macro-mw", type=float, default=DEFAULT_MACRO_MW,
                        help="IR allowance the drop check adds to each memory macro, in mW (power.macro_mw)")
    parser.add_argument("--partition", help="the hardened partition's run folder, if not the folder's sibling")
    parser.add_argument("--clock", action="append", default=[],
                        help="a clock port, for a run of the power checks alone, which records no clock periods")
    args = parser.parse_args()
    try:
        CLOCK_PORTS.extend(args.clock)
        level = Level(args.folder, args.macro_mw, args.partition)
        base = Level(args.baseline, args.macro_mw, None) if args.baseline else None
        for item in [level] + ([base] if base else []):
            for child in [item] + list(item.children.values()):
                for name, script, value, difference, fatal in child.checks():
                    if fatal and abs(difference) > TOLERANCE:
                        raise Failure(f"{child.folder}: {name} adds up to {script:.3f} mW against "
                                      f"{value:.3f} mW in report.json ({difference * 100:+.2f}%, limit 0.5%)")
                progress(f"{child.name}: {mw(child.total_w()):.2f} mW adds up to report.json's power_mw "
                         f"{child.figures['power_mw']:.2f} within 0.5%")
        print(report(level, base, args.rst, args.per_index))
    except Failure as error:
        print(f"power_breakdown: FAIL {error}", file=sys.stderr)
        return 1
    except OSError as error:
        print(f"power_breakdown: FAIL {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
