#!/usr/bin/env python3
# ==============================================================================
#  check_views.py                    Hand-off views against the routed layout
# ==============================================================================

import argparse
import hashlib
import os
import re
import sys
from bisect import bisect_right

# Corner conditions and capacitance scale of sign-off's timing
CORNERS = {
    "slow": {"voltage": 1.08, "temperature": 125.0, "cap_scale": "1.12"},
    "typ": {"voltage": 1.20, "temperature": 25.0, "cap_scale": "1"},
    "fast": {"voltage": 1.32, "temperature": -40.0, "cap_scale": "0.88"},
}

# Model against layout, in ns. Both sides are the same timer on the same
# parasitics at a point of the model's tables, so what remains is the
# model's rounding and its merged slews on the late arcs (up to 3 ps). A lost
# derate moves clock-to-output by about 150 ps.
TOLERANCE = 0.005

# Relative differences of two extractions of one layout. The extraction
# runs on several threads, and the resistance of about one net in a hundred
# comes out up to 0.1% apart from run to run, while capacitance agrees to
# the file's digits.
SPEF_CAPACITANCE = 1e-4
SPEF_NET_RESISTANCE = 1e-2
SPEF_RESISTANCE_OUTLIERS = 3
SPEF_TOTAL_RESISTANCE = 1e-4

# Port groups that the timing sample must cover
GROUPS = {
    "pts": ("pts_",),
    "mdl": ("mdl_",),
    "pose": ("pose_",),
    "ring": ("ring_in_", "ring_out_"),
    "scan": ("scan_in", "scan_out"),
}

# SDC views: each mode, and the functional mode at each speed grade
VIEW_MODES = ("func", "func_140", "shift")

SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
OBSTRUCTED_LAYERS = SIGNAL_LAYERS | {"TopMetal1"}
SUPPLY_LAYER = "TopMetal1"

failures = 0


def result(ok, name, detail):
    global failures
    print(f"{'PASS' if ok else 'FAIL'}  {name}  {detail}")
    if not ok:
        failures += 1


class Unparsed(Exception):
    pass


# ------------------------------------------------------------------------------
#  Liberty
# ------------------------------------------------------------------------------
TOKEN = re.compile(r'\s*(?:("(?:[^"\\]|\\.)*")|([(){}:;,])|([^\s(){}:;,"]+))', re.S)


def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    position = 0
    tokens = []
    while True:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise Unparsed(f"liberty text at {text[position:position + 40]!r}")
            return tokens
        position = match.end()
        tokens.append(match.group(1) or match.group(2) or match.group(3))


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse_liberty(path):
    with open(path) as channel:
        tokens = liberty_tokens(channel.read())
    position = 0

    def statement(parent):
        nonlocal position
        name = tokens[position]
        position += 1
        if tokens[position] == ":":
            value = tokens[position + 1]
            if tokens[position + 2] != ";":
                raise Unparsed(f"liberty attribute {name} without ;")
            parent.attributes[name] = unquote(value)
            position += 3
            return
        if tokens[position] != "(":
            raise Unparsed(f"liberty statement {name} followed by {tokens[position]}")
        position += 1
        args = []
        while tokens[position] != ")":
            if tokens[position] != ",":
                args.append(unquote(tokens[position]))
            position += 1
        position += 1
        if position < len(tokens) and tokens[position] == "{":
            position += 1
            group = Group(name, args)
            while tokens[position] != "}":
                statement(group)
            position += 1
            parent.groups.append(group)
        else:
            if position < len(tokens) and tokens[position] == ";":
                position += 1
            parent.attributes.setdefault(name, args)

    root = Group("root", [])
    while position < len(tokens):
        statement(root)
    libraries = root.find("library")
    if len(libraries) != 1:
        raise Unparsed(f"{len(libraries)} library groups in {path}")
    return libraries[0]


def numbers(text):
    return [float(value) for value in text.split(",") if value.strip()]


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.args[0]) if group.args else None
        rows = [numbers(row) for row in group.attributes["values"]]
        if group.args and group.args[0] == "scalar":
            self.variables, self.indices = [], []
        else:
            if template is None:
                raise Unparsed(f"table template {group.args}")
            self.variables = [template.attributes[f"variable_{n}"] for n in (1, 2) if f"variable_{n}" in template.attributes]
            self.indices = [numbers(group.attributes.get(f"index_{n}", template.attributes.get(f"index_{n}"))[0])
                            for n in range(1, len(self.variables) + 1)]
        self.rows = rows

    def at(self, **point):
        """Value at the given index variables, by linear interpolation as a timer does."""
        if not self.variables:
            return self.rows[0][0]
        coordinates = [point[variable] for variable in self.variables]
        if len(coordinates) == 1:
            values = self.rows[0] if len(self.rows) == 1 else [row[0] for row in self.rows]
            return interpolate(self.indices[0], values, coordinates[0])
        column = [interpolate(self.indices[1], row, coordinates[1]) for row in self.rows]
        return interpolate(self.indices[0], column, coordinates[0])


def interpolate(index, values, x):
    if len(index) == 1:
        return values[0]
    at = min(max(bisect_right(index, x) - 1, 0), len(index) - 2)
    x0, x1 = index[at], index[at + 1]
    return values[at] + (values[at + 1] - values[at]) * (x - x0) / (x1 - x0)


def model_pins(library):
    cells = library.find("cell")
    if len(cells) != 1:
        raise Unparsed(f"{len(cells)} cells in the model")
    pins = {}

    def collect(group):
        for child in group.groups:
            if child.kind == "pin":
                pins[child.args[0]] = child
            elif child.kind == "bus":
                collect(child)

    collect(cells[0])
    return cells[0], pins


def model_arcs(pin, templates):
    """{(clock, kind): Table groups} of one pin; kind is setup, hold, late or early."""
    arcs = {}
    for timing in pin.find("timing"):
        clock = timing.attributes.get("related_pin")
        kind = {"setup_rising": "setup", "hold_rising": "hold"}.get(timing.attributes.get("timing_type"))
        if timing.attributes.get("timing_type") == "rising_edge":
            kind = "early" if "sdf_cond" in timing.attributes else "late"
        if kind is None or clock is None:
            continue
        tables = {table.kind: Table(table, templates) for table in timing.groups}
        arcs[(clock, kind)] = tables
    return arcs


# ------------------------------------------------------------------------------
#  LEF and DEF
# ------------------------------------------------------------------------------
def parse_abstract(path):
    macro = {"pins": {}, "obstructions": {}, "size": None}
    pin = None
    layer = None
    in_obs = False
    with open(path) as channel:
        for raw in channel:
            words = raw.split()
            if not words or words[0].startswith("#"):
                continue
            key = words[0]
            if key == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif key == "PIN":
                pin = {"direction": None, "use": None, "shapes": set(), "gate": 0.0, "diff": 0.0, "antenna": set()}
                macro["pins"][words[1]] = pin
            elif key == "END" and pin is not None and len(words) > 1 and words[1] in macro["pins"]:
                pin = None
            elif key == "OBS":
                in_obs = True
            elif key == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif key == "USE" and pin is not None:
                pin["use"] = words[1]
            elif key in ("ANTENNAGATEAREA", "ANTENNADIFFAREA") and pin is not None:
                side = "gate" if key == "ANTENNAGATEAREA" else "diff"
                pin[side] = max(pin[side], float(words[1]))
                pin["antenna"].add(key)
            elif key == "LAYER":
                layer = words[1]
            elif key == "RECT":
                box = tuple(round(float(value), 3) for value in words[1:5])
                if pin is not None:
                    pin["shapes"].add((layer,) + box)
                elif in_obs:
                    macro["obstructions"].setdefault(layer, []).append(box)
                else:
                    raise Unparsed(f"LEF rectangle outside a pin or OBS: {raw.strip()}")
            elif key == "END" and in_obs and len(words) == 1:
                in_obs = False
    if macro["size"] is None:
        raise Unparsed(f"no SIZE in {path}")
    return macro


def parse_cell_lefs(paths):
    areas = {}
    for path in paths:
        macro = pin = None
        with open(path) as channel:
            for raw in channel:
                words = raw.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA") and macro and pin:
                    entry = areas.setdefault((macro, pin), {"gate": 0.0, "diff": 0.0})
                    side = "gate" if words[0] == "ANTENNAGATEAREA" else "diff"
                    entry[side] = max(entry[side], float(words[1]))
    return areas


ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def parse_def(path):
    """Die, pins with absolute shapes, and the connections of the port nets."""
    design = {"die": None, "pins": {}, "components": {}, "nets": {}}
    section = None
    statement = []
    net_tokens = None
    with open(path) as channel:
        for raw in channel:
            line = raw.strip()
            if not line:
                continue
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    design["dbu"] = float(line.split()[3])
                elif line.startswith("DIEAREA"):
                    values = [int(value) for value in re.findall(r"-?\d+", line)]
                    design["die"] = values
                elif re.match(r"^(PINS|COMPONENTS|NETS) \d+", line):
                    section = line.split()[0]
                continue
            if line == f"END {section}":
                section = None
                continue
            if section in ("PINS", "COMPONENTS"):
                statement.append(line)
                if line.endswith(";"):
                    text = " ".join(statement)
                    statement = []
                    if section == "PINS":
                        def_pin(design, text)
                    else:
                        words = text.split()
                        design["components"][words[1]] = words[2]
            elif section == "NETS":
                if line.startswith("- "):
                    net_tokens = line.split()[2:]
                    name = line.split()[1]
                    stop = next((n for n, token in enumerate(net_tokens) if token in ("+", ";")), None)
                    if stop is not None:
                        finish_net(design, name, net_tokens[:stop])
                        net_tokens = None
                elif net_tokens is not None:
                    words = line.split()
                    stop = next((n for n, token in enumerate(words) if token in ("+", ";")), None)
                    net_tokens += words if stop is None else words[:stop]
                    if stop is not None:
                        finish_net(design, name, net_tokens)
                        net_tokens = None
    if design["die"] is None or not design["pins"]:
        raise Unparsed(f"no DIEAREA or PINS in {path}")
    return design


def def_pin(design, text):
    words = text.split()
    name = words[1]
    pin = {"direction": None, "use": None, "shapes": set()}
    layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    places = re.findall(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
    ports = text.count("+ PORT") or 1
    if len(places) != ports or not layers:
        raise Unparsed(f"DEF pin {name}: {len(layers)} shapes, {len(places)} placements")
    match = re.search(r"\+ DIRECTION (\S+)", text)
    pin["direction"] = match.group(1) if match else None
    match = re.search(r"\+ USE (\S+)", text)
    pin["use"] = match.group(1) if match else None
    # Each PORT holds its shapes, then its placement.
    chunks = text.split("+ PORT")[1:] if "+ PORT" in text else [text]
    dbu = design["dbu"]
    for chunk in chunks:
        x0, y0, orient = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", chunk).groups()
        for layer, *corners in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", chunk):
            ax, ay, bx, by = (int(value) for value in corners)
            points = [ORIENT[orient](ax, ay), ORIENT[orient](bx, by)]
            xs = [int(x0) + point[0] for point in points]
            ys = [int(y0) + point[1] for point in points]
            pin["shapes"].add((layer, round(min(xs) / dbu, 3), round(min(ys) / dbu, 3),
                               round(max(xs) / dbu, 3), round(max(ys) / dbu, 3)))
    design["pins"][name] = pin


def finish_net(design, name, tokens):
    text = " ".join(tokens)
    pairs = re.findall(r"\( (\S+) (\S+) \)", text)
    if any(instance == "PIN" for instance, _ in pairs):
        design["nets"][name.replace("\\", "")] = pairs


def edge_of(shape, die):
    _, x0, y0, x1, y1 = shape
    width, height = die
    sides = []
    if x0 <= 0.0:
        sides.append("west")
    if x1 >= width:
        sides.append("east")
    if y0 <= 0.0:
        sides.append("south")
    if y1 >= height:
        sides.append("north")
    return sides[0] if len(sides) == 1 else "none"


# ------------------------------------------------------------------------------
#  SPEF
# ------------------------------------------------------------------------------
def spef_body(path):
    """C_UNIT of the header, and a digest of the rest without the date."""
    digest = hashlib.sha256()
    unit = None
    with open(path, "rb") as channel:
        for raw in channel:
            if raw.startswith(b"*C_UNIT"):
                unit = raw.split()[1].decode()
            elif not raw.startswith(b"*DATE"):
                digest.update(raw)
            if raw.startswith(b"*NAME_MAP"):
                break
        for block in iter(lambda: channel.read(1 << 22), b""):
            digest.update(block)
    return unit, digest.hexdigest()


def spef_nets(path):
    """Total capacitance and summed resistance of every net, by name."""
    names = {}
    nets = {}
    section = None
    net = None
    with open(path) as channel:
        for line in channel:
            if line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                words = line.split()
                net = names.get(words[1], words[1])
                nets[net] = [float(words[2]), 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*"):
                if section == "map" and line[1].isdigit():
                    index, name = line.split()
                    names[index] = name
                elif section != "map":
                    section = None
            elif section == "res" and line.strip():
                nets[net][1] += float(line.split()[3])
    if not nets:
        raise Unparsed(f"no nets in {path}")
    return nets


def spef_difference(view_path, own_path):
    """Largest relative differences of net capacitance, net resistance and total resistance."""
    view, own = spef_nets(view_path), spef_nets(own_path)
    largest = [0.0, 0.0]
    # The sum of a net's resistors depends on where the extraction cuts a
    # loop of wire, which can change from one run to the next (one net of
    # 135,676 read 107 and 136 ohms), so resistance is judged by the share
    # of nets outside the tolerance rather than by the worst net.
    outside = []
    for name in view.keys() & own.keys():
        for side, (a, b) in enumerate(zip(view[name], own[name])):
            if a == b:
                continue
            difference = abs(a - b) / max(abs(a), abs(b), 1e-9)
            if side == 1 and difference > SPEF_NET_RESISTANCE:
                outside.append(name)
                continue
            largest[side] = max(largest[side], difference)
    if len(outside) > SPEF_RESISTANCE_OUTLIERS:
        largest[1] = 1.0
    elif outside:
        print(f"      resistance outside {SPEF_NET_RESISTANCE:g}: {', '.join(outside)}")
    totals = [sum(net[1] for net in nets.values()) for nets in (view, own)]
    total = abs(totals[0] - totals[1]) / max(totals)
    return largest[0], largest[1], total, len(view.keys() ^ own.keys()), len(view)


# ------------------------------------------------------------------------------
#  Port timing report of the layout
# ------------------------------------------------------------------------------
def parse_report(path):
    report = {"clocks": {}, "inputs": [], "outputs": [], "end": False}
    with open(path) as channel:
        for raw in channel:
            words = raw.split()
            if not words:
                continue
            if words[0] in ("corner", "spef"):
                report[words[0]] = words[1]
            elif words[0] == "derate" and len(words) == 5:
                report["derate"] = {"early": float(words[2]), "late": float(words[4])}
            elif words[0] == "clock" and len(words) == 8:
                report["clocks"][words[1]] = {"period": float(words[3]), "setup": float(words[5]), "hold": float(words[7])}
            elif words[0] == "input" and len(words) == 6:
                port, clock, check, edge, slack = words[1:]
                report["inputs"].append((port, clock, check, edge, None if slack == "none" else float(slack)))
            elif words[0] == "output" and len(words) == 7:
                port, clock, load, edge, late, early = words[1:]
                report["outputs"].append((port, clock, float(load), edge,
                                          None if late == "none" else float(late),
                                          None if early == "none" else float(early)))
            elif words == ["end"]:
                report["end"] = True
            else:
                raise Unparsed(f"{path}: {raw.strip()}")
    return report


# ------------------------------------------------------------------------------
#  Checks
# ------------------------------------------------------------------------------
def check_files(arguments, names):
    missing = [name for name in names if not os.path.isfile(name) or os.path.getsize(name) == 0]
    result(not missing, "views:files", f"{len(names) - len(missing)} of {len(names)} present" +
           (f", missing {', '.join(missing)}" if missing else ""))
    return not missing


def check_gds(path):
    with open(path, "rb") as channel:
        head = channel.read(4)
    result(head == b"\x00\x06\x00\x02", "views:gds", f"{path} begins with a GDS header record")


def check_spef(arguments):
    bodies = {}
    for corner in arguments.corners:
        path = os.path.join(arguments.views, f"{arguments.design}_{corner}.spef")
        unit, bodies[corner] = spef_body(path)
        scale = CORNERS[corner]["cap_scale"]
        result(unit == scale, f"spef:{corner}:c_unit", f"*C_UNIT {unit} PF, sign-off scale {scale}")
    result(len(set(bodies.values())) == 1, "spef:corners", "the corners' files differ only in *C_UNIT"
           if len(set(bodies.values())) == 1 else "the corners' files differ beyond *C_UNIT")

    # Node numbers can differ between two extractions, so nets are compared
    # by their totals.
    corner = arguments.corners[0]
    own = os.path.join(arguments.checks, f"{corner}.spef")
    if not os.path.isfile(own):
        result(False, "spef:extraction", f"missing own extraction {own}")
        return
    capacitance, resistance, total, unmatched, count = spef_difference(
        os.path.join(arguments.views, f"{arguments.design}_{corner}.spef"), own)
    ok = (capacitance <= SPEF_CAPACITANCE and resistance <= SPEF_NET_RESISTANCE
          and total <= SPEF_TOTAL_RESISTANCE and unmatched == 0)
    result(ok, "spef:extraction",
           f"{count} nets against a fresh extraction: capacitance within {capacitance:.1e}, "
           f"resistance within {resistance:.1e} a net and {total:.1e} in all, {unmatched} nets in one file only")


def check_model(arguments, corner, library_path):
    library = parse_liberty(library_path)
    templates = {group.args[0]: group for group in library.groups if group.kind.endswith("template")}
    cell, pins = model_pins(library)
    condition = CORNERS[corner]
    voltage = float(library.attributes.get("nom_voltage", "nan"))
    temperature = float(library.attributes.get("nom_temperature", "nan"))
    result(abs(voltage - condition["voltage"]) < 1e-6 and abs(temperature - condition["temperature"]) < 1e-6,
           f"liberty:{corner}:condition", f"{voltage} V, {temperature} C")
    result(cell.args == [arguments.design], f"liberty:{corner}:cell", f"cell {cell.args}")

    comment = library.attributes.get("comment", "")
    insertion = {clock: re.search(rf"\b{clock} (-?\d+\.\d+), (-?\d+\.\d+), (-?\d+\.\d+)", comment) for clock in ("clk", "ring_clk")}
    for clock, match in insertion.items():
        trees = {group.attributes.get("timing_type") for group in pins.get(clock, Group("pin", [])).find("timing")}
        ok = match is not None and {"min_clock_tree_path", "max_clock_tree_path"} <= trees
        result(ok, f"liberty:{corner}:insertion:{clock}",
               (f"early {match.group(1)}, mean {match.group(2)}, late {match.group(3)} ns" if match else "no insertion delay in the comment")
               + ("" if {"min_clock_tree_path", "max_clock_tree_path"} <= trees else ", no clock tree arcs"))

    report_path = os.path.join(arguments.checks, f"port_timing_{corner}.rpt")
    if not os.path.isfile(report_path):
        result(False, f"liberty:{corner}:timing", f"missing {report_path}")
        return
    report = parse_report(report_path)
    if not report["end"] or report.get("corner") != corner or not report["clocks"] or "derate" not in report:
        result(False, f"liberty:{corner}:timing", f"{report_path} is incomplete")
        return

    # The stated insertion delay is the derated range of the model's own arcs.
    for clock, match in insertion.items():
        arcs = {group.attributes.get("timing_type"): group for group in pins.get(clock, Group("pin", [])).find("timing")}
        if match is None or "min_clock_tree_path" not in arcs or "max_clock_tree_path" not in arcs:
            continue
        tree = {kind: Table(arcs[f"{kind}_clock_tree_path"].find("cell_rise")[0], templates).at(input_net_transition=0.0)
                for kind in ("min", "max")}
        early = tree["min"] * report["derate"]["early"]
        late = tree["max"] * report["derate"]["late"]
        ok = abs(early - float(match.group(1))) <= TOLERANCE and abs(late - float(match.group(3))) <= TOLERANCE
        result(ok, f"liberty:{corner}:insertion_arcs:{clock}",
               f"clock tree arcs give early {early:.3f}, late {late:.3f} ns")

    covered = {group: set() for group in GROUPS}
    worst = 0.0
    compared = 0
    for port, clock, check, edge, slack in report["inputs"]:
        arcs = model_arcs(pins[port], templates) if port in pins else None
        name = f"liberty:{corner}:{port}:{check}:{edge}"
        if arcs is None:
            result(False, name, "port missing from the model")
            continue
        tables = arcs.get((clock, check))
        if slack is None:
            result(tables is None, name, "no path in the layout" + ("" if tables is None else ", but an arc in the model"))
            continue
        if tables is None:
            result(False, name, f"layout slack {slack:.5f}, no arc in the model")
            continue
        clocking = report["clocks"][clock]
        # The model leaves the block's own uncertainty out of its checks.
        if check == "setup":
            layout = clocking["period"] - clocking["setup"] - slack
        else:
            layout = -slack - clocking["hold"]
        model = tables[f"{edge}_constraint"].at(related_pin_transition=0.0, constrained_pin_transition=0.0)
        difference = model - layout
        worst = max(worst, abs(difference))
        compared += 1
        result(abs(difference) <= TOLERANCE, name, f"model {model:.4f}, layout {layout:.4f} ns")
        covered[group_of(port)].add("input")

    for port, clock, load, edge, late, early in report["outputs"]:
        name = f"liberty:{corner}:{port}:{load:g}pF:{edge}"
        if port not in pins:
            result(False, name, "port missing from the model")
            continue
        arcs = model_arcs(pins[port], templates)
        pin_load = float(pins[port].attributes.get("capacitance", "0"))
        for kind, layout in (("late", late), ("early", early)):
            tables = arcs.get((clock, kind))
            if layout is None:
                result(tables is None, f"{name}:{kind}", "no path in the layout" + ("" if tables is None else ", but an arc in the model"))
                continue
            if tables is None:
                result(False, f"{name}:{kind}", f"layout {layout:.5f}, no arc in the model")
                continue
            # The model's load index counts the port's own wire, and its delays
            # are nominal: the chip's derates apply to them as to any cell.
            nominal = tables[f"cell_{edge}"].at(input_net_transition=0.0, total_output_net_capacitance=load + pin_load)
            model = nominal * report["derate"][kind]
            difference = model - layout
            worst = max(worst, abs(difference))
            compared += 1
            result(abs(difference) <= TOLERANCE, f"{name}:{kind}", f"model {model:.4f}, layout {layout:.4f} ns")
        covered[group_of(port)].add("output")

    for group, kinds in covered.items():
        result(bool(kinds), f"liberty:{corner}:sample:{group}", f"timed {', '.join(sorted(kinds)) or 'nothing'}")
    result(compared > 0, f"liberty:{corner}:compared", f"{compared} arcs, worst difference {worst * 1000:.2f} ps")


def group_of(port):
    for group, prefixes in GROUPS.items():
        if port.startswith(prefixes):
            return group
    return "other"


def check_abstract(arguments, design):
    macro = parse_abstract(arguments.lef)
    die = (design["die"][2] / design["dbu"], design["die"][3] / design["dbu"])
    result(macro["size"] == die, "lef:size", f"LEF {macro['size']}, DEF die {die}")

    names_lef = set(macro["pins"])
    names_def = set(design["pins"])
    result(names_lef == names_def, "lef:pins",
           f"{len(names_lef)} LEF, {len(names_def)} DEF" +
           (f", only in LEF {sorted(names_lef - names_def)[:5]}" if names_lef - names_def else "") +
           (f", only in DEF {sorted(names_def - names_lef)[:5]}" if names_def - names_lef else ""))

    mismatched = []
    edges = {}
    for name in sorted(names_lef & names_def):
        lef_pin, def_pin_entry = macro["pins"][name], design["pins"][name]
        if lef_pin["direction"] != def_pin_entry["direction"] or lef_pin["shapes"] != def_pin_entry["shapes"]:
            mismatched.append(name)
            continue
        if def_pin_entry["use"] in ("POWER", "GROUND"):
            continue
        lef_edges = {edge_of(shape, macro["size"]) for shape in lef_pin["shapes"]}
        def_edges = {edge_of(shape, die) for shape in def_pin_entry["shapes"]}
        if lef_edges != def_edges or "none" in lef_edges:
            mismatched.append(name)
            continue
        for shape in lef_pin["shapes"]:
            edges.setdefault((edge_of(shape, die), shape[0]), 0)
            edges[(edge_of(shape, die), shape[0])] += 1
    result(not mismatched, "lef:pin_shapes",
           f"direction, layer, rectangle and edge equal on {len(names_lef & names_def) - len(mismatched)} pins" +
           (f", differ on {mismatched[:5]}" if mismatched else ""))
    print("      pins by edge and layer: " + ", ".join(f"{edge} {layer} {count}" for (edge, layer), count in sorted(edges.items())))

    supplies = {name: pin for name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    layers = {shape[0] for pin in supplies.values() for shape in pin["shapes"]}
    result(set(supplies) == {"VDD", "VSS"} and layers == {SUPPLY_LAYER}, "lef:supply",
           f"{sorted(supplies)} on {sorted(layers)}")
    result(set(macro["obstructions"]) == OBSTRUCTED_LAYERS, "lef:obstruction",
           f"layers {sorted(macro['obstructions'])}")
    return macro


def check_antenna(arguments, macro, design):
    areas = parse_cell_lefs(arguments.cell_lef)
    wrong = []
    missing = []
    checked = 0
    for name, pin in macro["pins"].items():
        if pin["use"] not in ("SIGNAL", "CLOCK", None):
            continue
        connections = design["nets"].get(name)
        if connections is None:
            # A port net may carry another name than its port.
            connections = next((pairs for pairs in design["nets"].values() if ("PIN", name) in pairs), None)
        if connections is None:
            wrong.append(f"{name}: no net in the DEF")
            continue
        gate = diff = 0.0
        for instance, cell_pin in connections:
            if instance == "PIN":
                continue
            master = design["components"].get(instance)
            if master is None:
                raise Unparsed(f"net of {name}: instance {instance} not among the DEF components")
            entry = areas.get((master, cell_pin))
            if entry:
                gate += entry["gate"]
                diff += entry["diff"]
        needed = "ANTENNAGATEAREA" if pin["direction"] == "INPUT" else "ANTENNADIFFAREA"
        if needed not in pin["antenna"]:
            missing.append(name)
            continue
        checked += 1
        if abs(pin["gate"] - gate) > 1e-4 or abs(pin["diff"] - diff) > 1e-4:
            wrong.append(f"{name}: LEF gate {pin['gate']:.4f} diff {pin['diff']:.4f}, cells gate {gate:.4f} diff {diff:.4f}")
    result(not missing, "lef:antenna:present", f"{checked} signal pins carry their antenna area" +
           (f", missing on {missing[:5]} ({len(missing)})" if missing else ""))
    result(not wrong and checked > 0, "lef:antenna:areas",
           "gate and diffusion areas equal the cells on each port net" + (f", differ: {wrong[:3]} ({len(wrong)})" if wrong else ""))


def source_period(path):
    with open(path) as channel:
        text = channel.read()
    match = re.search(r"^set clk_period\s+([0-9.]+)", text, re.M) or \
        re.search(r"^create_clock -name clk\s+-period\s+([0-9.]+)", text, re.M)
    if not match:
        raise Unparsed(f"no clk period in {path}")
    return float(match.group(1))


def check_constraints(arguments, design):
    for mode in VIEW_MODES:
        path = os.path.join(arguments.views, f"{arguments.design}_{mode}.sdc")
        with open(path) as channel:
            text = channel.read()
        sourced = re.findall(r"^\s*source\b.*$", text, re.M)
        helpers = re.findall(r"at_mean_arrival|mean_clock_arrival", text)
        clocks = set(re.findall(r"create_clock -name (\S+)", text))
        references = set(re.findall(r"-reference_pin \[get_pins \{([^}]*)\}\]", text))
        unknown = [pin for pin in references if pin.rsplit("/", 1)[0] not in design["plain_components"]]
        delays = len(re.findall(r"^set_(?:input|output)_delay ", text, re.M))
        # Each view must carry the clk period of its source, so that the
        # grades' files cannot stand in for each other.
        period = re.search(r"^create_clock -name clk -period (\S+)", text, re.M)
        period = float(period.group(1)) if period else None
        wanted = source_period(os.path.join(arguments.constraints, f"{arguments.design}_{mode}.sdc"))
        ok = not sourced and not helpers and clocks == {"clk", "ring_clk"} and references and not unknown and delays > 0 \
            and period is not None and abs(period - wanted) < 1e-3
        result(ok, f"sdc:{mode}", f"clk period {period} ns against {wanted:g} in its source, clocks {sorted(clocks)}, "
               f"{delays} port delays, reference pins {sorted(references)}" +
               (f", source lines {sourced}" if sourced else "") + (f", unknown pins {unknown}" if unknown else ""))


def check_netlist(arguments, macro):
    path = os.path.join(arguments.views, f"{arguments.design}.v")
    ports = {}
    with open(path) as channel:
        for raw in channel:
            match = re.match(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);", raw)
            if match:
                direction, high, low, name = match.groups()
                if high is None:
                    ports[name] = direction
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{bit}]"] = direction
            elif re.match(r"^\s*(wire|sg13g2_|RM_)", raw) and ports:
                break
    signals = {name: pin["direction"].lower() for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    result(ports == signals, "netlist:ports", f"{len(ports)} ports, {len(signals)} LEF signal pins")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--checks", required=True)
    parser.add_argument("--lef")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lib", action="append", default=[], help="CORNER=PATH in place of the view")
    parser.add_argument("--cell-lef", action="append", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--timing-status", type=int, default=0)
    parser.add_argument("--constraints", default="constraints", help="folder of the source SDC files")
    arguments = parser.parse_args()
    arguments.lef = arguments.lef or os.path.join(arguments.views, f"{arguments.design}.lef")
    libraries = {corner: os.path.join(arguments.views, f"{arguments.design}_{corner}.lib") for corner in arguments.corners}
    for entry in arguments.lib:
        corner, _, path = entry.partition("=")
        libraries[corner] = path

    result(arguments.timing_status == 0, "layout:port_timing",
           "every corner's layout session ended" if arguments.timing_status == 0 else "a layout session failed, see its log")
    design_name = arguments.design
    names = [os.path.join(arguments.views, f"{design_name}.gds"), arguments.lef, os.path.join(arguments.views, f"{design_name}.v"),
             arguments.def_file, *arguments.cell_lef]
    names += list(libraries.values())
    names += [os.path.join(arguments.views, f"{design_name}_{corner}.spef") for corner in arguments.corners]
    names += [os.path.join(arguments.views, f"{design_name}_{mode}.sdc") for mode in VIEW_MODES]
    if not check_files(arguments, names):
        return 1

    try:
        check_gds(names[0])
        check_spef(arguments)
        for corner in arguments.corners:
            check_model(arguments, corner, libraries[corner])
        design = parse_def(arguments.def_file)
        design["plain_components"] = {name.replace("\\", "") for name in design["components"]}
        macro = check_abstract(arguments, design)
        check_antenna(arguments, macro, design)
        check_constraints(arguments, design)
        check_netlist(arguments, macro)
    except (Unparsed, KeyError, ValueError, IndexError) as error:
        result(False, "views:parse", f"{type(error).__name__}: {error}")

    print(f"{'PASS' if failures == 0 else 'FAIL'}  check-views  {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
