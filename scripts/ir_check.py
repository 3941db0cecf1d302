#!/usr/bin/env python3
"""Static IR drop of the top"""

import argparse
import bisect
import copy
import hashlib
import json
import re
import sys
import time
import tomllib
from pathlib import Path

import numpy as np

NETS = ("VDD", "VSS")
FEED_LAYER = "M7"
RAIL_LAYERS = ("M1", "M2")
RAIL = "M1+M2"
RAIL_END_SLACK = 0.1
FLIPS = {"N": (False, False), "FN": (True, False), "S": (True, True), "FS": (False, True)}


class CheckError(Exception):
    pass


def progress(text):
    print(text, flush=True)


# kit resistances

def read_kit(tech_lef, rc_script):
    for path in (tech_lef, rc_script):
        if not Path(path).is_file():
            raise CheckError(f"{path} does not exist")
    text = re.sub(r"#.*", "", Path(tech_lef).read_text())
    layers = {}
    for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        kind = re.search(r"^\s*TYPE\s+(\w+)", body, re.M)
        width = re.search(r"^\s*WIDTH\s+([\d.]+)", body, re.M)
        stated = re.search(r"^\s*RESISTANCE\s+(?:RPERSQ\s+)?([\d.eE+-]+)", body, re.M)
        layers[name] = {"type": kind[1] if kind else None, "width": float(width[1]) if width else None,
                        "stated": float(stated[1]) if stated else None}

    # Take the setRC values in kohm/um and kohm a cut, the router's units.
    per_length, per_cut = {}, {}
    for line in Path(rc_script).read_text().splitlines():
        words = line.split()
        if words[:1] != ["set_layer_rc"]:
            continue
        options = dict(zip(words[1::2], words[2::2]))
        if "-resistance" not in options:
            continue
        if "-layer" in options:
            per_length[options["-layer"]] = float(options["-resistance"]) * 1e3
        elif "-via" in options:
            per_cut[options["-via"]] = float(options["-resistance"]) * 1e3
        else:
            raise CheckError(f"{rc_script}: unparsed line: {line.strip()}")

    sheet, cut, origin = {}, {}, {}
    for name, layer in layers.items():
        if layer["type"] == "ROUTING":
            if layer["stated"] is not None:
                sheet[name], origin[name] = layer["stated"], "technology LEF"
            elif name in per_length and layer["width"]:
                sheet[name] = per_length[name] * layer["width"]
                origin[name] = f"{per_length[name]:.4g} ohm/um x {layer['width']} um"
        elif layer["type"] == "CUT":
            if layer["stated"] is not None:
                cut[name], origin[name] = layer["stated"], "technology LEF"
            elif name in per_cut:
                cut[name], origin[name] = per_cut[name], "setRC"
    return layers, sheet, cut, origin


# LEF macros

def transform(rect, size, orientation, origin):
    if orientation not in FLIPS:
        raise CheckError(f"orientation {orientation} is not read")
    flip_x, flip_y = FLIPS[orientation]
    x1, y1, x2, y2 = rect
    width, height = size
    if flip_x:
        x1, x2 = width - x2, width - x1
    if flip_y:
        y1, y2 = height - y2, height - y1
    return (origin[0] + x1, origin[1] + y1, origin[0] + x2, origin[1] + y2)


def read_lefs(paths, scale):
    masters = {}
    for path in paths:
        if not Path(path).is_file():
            raise CheckError(f"{path} does not exist")
        text = re.sub(r"#.*", "", Path(path).read_text())
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            if not kind or not size:
                raise CheckError(f"{path}: {name} has no CLASS or SIZE")
            pins = {}
            for net in NETS:
                pin = re.search(rf"^\s*PIN\s+{net}\s*\n(.*?)^\s*END\s+{net}\b", body, re.M | re.S)
                rects = []
                if pin:
                    layer = None
                    for line in pin[1].splitlines():
                        words = line.replace(";", " ").split()
                        if words[:1] == ["LAYER"]:
                            layer = words[1]
                        elif words[:1] == ["RECT"]:
                            numbers = [round(float(word) * scale) for word in words[1:5]]
                            rects.append((layer, tuple(numbers)))
                        elif words[:1] in (["POLYGON"], ["VIA"]):
                            raise CheckError(f"{path}: {name} has a {words[0]} in its {net} pin, which is not read")
                pins[net] = rects
            masters[name] = {"class": kind[1].split(), "size": (round(float(size[1]) * scale), round(float(size[2]) * scale)),
                             "pins": pins}
    return masters


# DEF

class Wire:
    def __init__(self, net, layer, shape, start, end, width):
        (x1, y1), (x2, y2) = start, end
        if y1 == y2 and x1 != x2:
            self.horizontal, self.centre, self.low, self.high = True, y1, min(x1, x2), max(x1, x2)
        elif x1 == x2:
            self.horizontal, self.centre, self.low, self.high = False, x1, min(y1, y2), max(y1, y2)
        else:
            raise CheckError(f"{net}: diagonal wire on {layer}")
        self.net, self.layer, self.shape, self.width = net, layer, shape, width
        self.widths = {layer: width}
        self.nodes = {}

    def contains(self, x, y):
        across, along = (y, x) if self.horizontal else (x, y)
        return abs(across - self.centre) * 2 <= self.width and self.low <= along <= self.high

    def along(self, x, y):
        return x if self.horizontal else y

    def point(self, position):
        return (position, self.centre) if self.horizontal else (self.centre, position)

    def key(self):
        return (self.net, self.horizontal, self.centre, self.low, self.high)


class Layout:
    def __init__(self, path):
        self.path = path
        self.design = None
        self.scale = None
        self.die = None
        self.vias = {}
        self.instances = []
        self.wires = []
        self.placed_vias = []
        self.spacers = set()


def read_via_kinds(statement, layout, layers):
    words = statement.split()
    name = words[1]
    if "LAYERS" in words:
        index = words.index("LAYERS")
        bottom, cut, top = words[index + 1:index + 4]
        rows, columns = 1, 1
        if "ROWCOL" in words:
            index = words.index("ROWCOL")
            rows, columns = int(words[index + 1]), int(words[index + 2])
        index = words.index("CUTSIZE")
        size = (int(words[index + 1]), int(words[index + 2]))
        index = words.index("CUTSPACING")
        spacing = (int(words[index + 1]), int(words[index + 2]))
        span = (columns * size[0] + (columns - 1) * spacing[0], rows * size[1] + (rows - 1) * spacing[1])
        layout.vias[name] = {"bottom": bottom, "cut": cut, "top": top, "cuts": rows * columns, "span": span}
        return
    rects = re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
    if not rects or statement.count("+") != len(rects):
        raise CheckError(f"{layout.path}: unparsed via: {statement.strip()[:100]}")
    cuts = [rect for rect in rects if layers.get(rect[0], {}).get("type") == "CUT"]
    metals = []
    for rect in rects:
        if layers.get(rect[0], {}).get("type") == "ROUTING" and rect[0] not in metals:
            metals.append(rect[0])
    if not cuts or len({rect[0] for rect in cuts}) != 1 or len(metals) != 2:
        raise CheckError(f"{layout.path}: via {name} is not one cut layer between two metals")
    order = list(layers)
    metals.sort(key=order.index)
    xs = [int(value) for rect in cuts for value in (rect[1], rect[3])]
    ys = [int(value) for rect in cuts for value in (rect[2], rect[4])]
    layout.vias[name] = {"bottom": metals[0], "cut": cuts[0][0], "top": metals[1], "cuts": len(cuts),
                         "span": (max(xs) - min(xs), max(ys) - min(ys))}


def read_routing(piece, net, layout):
    words = piece.split()
    if len(words) < 2 or not re.fullmatch(r"\d+", words[1]):
        raise CheckError(f"{layout.path}: {net}: unparsed wire: {piece.strip()[:120]}")
    layer, width = words[0], int(words[1])
    shape, items = None, []
    index = 2
    while index < len(words):
        word = words[index]
        if word == "+" and index + 2 < len(words) and words[index + 1] in ("SHAPE", "MASK", "STYLE"):
            if words[index + 1] == "SHAPE":
                shape = words[index + 2]
            index += 3
        elif word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            if len(values) not in (2, 3):
                raise CheckError(f"{layout.path}: {net}: unparsed point in: {piece.strip()[:120]}")
            previous = next((item for item in reversed(items) if item[0] == "point"), None)
            point = []
            for axis, value in enumerate(values[:2]):
                if value == "*":
                    if previous is None:
                        raise CheckError(f"{layout.path}: {net}: '*' in the first point of a wire")
                    point.append(previous[1][axis])
                else:
                    point.append(int(value))
            items.append(("point", tuple(point)))
            index = close + 1
        elif word in layout.vias:
            if not items or items[-1][0] != "point":
                raise CheckError(f"{layout.path}: {net}: via {word} with no point")
            items.append(("via", word))
            index += 1
        else:
            raise CheckError(f"{layout.path}: {net}: unparsed word {word!r} in: {piece.strip()[:120]}")

    last = None
    for kind, value in items:
        if kind == "point":
            if last is not None and last != value:
                layout.wires.append(Wire(net, layer, shape, last, value, width))
            last = value
        else:
            layout.placed_vias.append((net, value, last))


def read_def(path, masters, layers, cells=True):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"{path} does not exist")
    progress(f"reading {path}")
    layout = Layout(path)
    section, statement = None, []
    seen = set()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "DESIGN":
                    layout.design = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    layout.scale = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    if len(numbers) != 4:
                        raise CheckError(f"{path}: unparsed DIEAREA: {line.strip()}")
                    layout.die = numbers
                elif words[0] in ("VIAS", "COMPONENTS", "SPECIALNETS"):
                    section = words[0]
                    seen.add(section)
                elif words[0] in ("NETS", "PINS", "NONDEFAULTRULES", "BLOCKAGES", "FILLS", "REGIONS", "GROUPS"):
                    section = "skip " + words[0]
                continue
            if section.startswith("skip "):
                if words[:2] == ["END", section[5:]]:
                    section = None
                continue
            if words[:2] == ["END", section]:
                if statement:
                    raise CheckError(f"{path}: {section} ends inside a statement")
                section = None
                continue

            # Lines of the three sections gather into statements.
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if section == "VIAS":
                read_via_kinds(text, layout, layers)
            elif section == "COMPONENTS":
                parts = text.split()
                master = parts[2]
                if master not in masters:
                    raise CheckError(f"{path}: {parts[1]} is a {master}, which no LEF holds")
                if masters[master]["class"][-1] == "SPACER":
                    layout.spacers.add(parts[1].replace("\\", ""))
                    continue
                if not cells and masters[master]["class"][0] != "BLOCK":
                    continue
                if "(" not in parts:
                    raise CheckError(f"{path}: {parts[1]} is not placed")
                index = parts.index("(")
                layout.instances.append((parts[1].replace("\\", ""), master, int(parts[index + 1]),
                                         int(parts[index + 2]), parts[index + 4]))
            else:
                match = re.match(r"\s*- (\S+)", text)
                if not match:
                    raise CheckError(f"{path}: unparsed special net: {text.strip()[:100]}")
                if match[1] not in NETS:
                    continue
                pieces = re.split(r"(?:^|\s)(?:\+ )?(?:ROUTED|NEW|FIXED|COVER)\s", text.rstrip().rstrip(";"))
                for piece in pieces[1:]:
                    read_routing(piece, match[1], layout)
    for name in ("VIAS", "COMPONENTS", "SPECIALNETS"):
        if name not in seen:
            raise CheckError(f"{path} has no {name} section")
    if layout.scale is None or layout.die is None or layout.design is None:
        raise CheckError(f"{path}: DESIGN, UNITS or DIEAREA missing")
    if section is not None:
        raise CheckError(f"{path} ends inside {section}")
    progress(f"  {len(layout.wires)} supply wires, {len(layout.placed_vias)} supply vias, "
             f"{len(layout.instances)} instances other than fill")
    return layout


def take_grid(layout, grid):
    """Replace the supply wiring of the layout with that of another DEF of the same die."""
    if (grid.design, grid.scale, grid.die) != (layout.design, layout.scale, layout.die):
        raise CheckError(f"{grid.path} is not the same die as {layout.path}: design, units or DIEAREA differ")
    if not any(wire.layer == FEED_LAYER for wire in grid.wires):
        raise CheckError(f"{grid.path} has no {FEED_LAYER} supply wires")
    blocks = sorted(instance for instance in layout.instances if instance[1] in {block[1] for block in grid.instances})
    if not grid.instances or sorted(grid.instances) != blocks:
        raise CheckError(f"the macros of {grid.path} are not placed as in {layout.path}")
    layout.vias, layout.wires, layout.placed_vias = grid.vias, grid.wires, grid.placed_vias
    layout.path = f"{grid.path} (supply wiring) with {layout.path} (cells)"


# resistor network

class Network:
    def __init__(self, net):
        self.net = net
        self.parent = []
        self.places = []
        self.edges = []
        self.current = {}

    def node(self, layer, x, y):
        self.parent.append(len(self.parent))
        self.places.append((layer, x, y))
        return len(self.parent) - 1

    def find(self, node):
        while self.parent[node] != node:
            self.parent[node] = self.parent[self.parent[node]]
            node = self.parent[node]
        return node

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[max(first, second)] = min(first, second)

    def resistor(self, first, second, ohms):
        if ohms <= 0:
            raise CheckError(f"{self.net}: resistor of {ohms} ohm at {self.places[first]}")
        self.edges.append((first, second, 1.0 / ohms))

    def draw(self, node, amps):
        self.current[node] = self.current.get(node, 0.0) + amps


class WireIndex:
    BUCKET = 1000

    def __init__(self, wires):
        self.lines = {}
        self.widest = 0
        for wire in wires:
            for layer in wire.widths:
                self.lines.setdefault((layer, wire.horizontal, wire.centre // self.BUCKET), []).append(wire)
                self.widest = max(self.widest, wire.widths[layer])

    def find(self, layer, x, y):
        found = []
        reach = self.widest // 2 + 1
        for horizontal, across in ((True, y), (False, x)):
            for bucket in range((across - reach) // self.BUCKET, (across + reach) // self.BUCKET + 1):
                for wire in self.lines.get((layer, horizontal, bucket), ()):
                    if wire.contains(x, y) and wire not in found:
                        found.append(wire)
        return found


def wire_node(network, wire, position):
    if position not in wire.nodes:
        x, y = wire.point(position)
        wire.nodes[position] = network.node(wire.layer, x, y)
    return wire.nodes[position]


def pin_wires(layout, net, masters, sheet):
    """The macros' supply pins of the net, as wires along their long side."""
    wires = []
    for macro in macro_pins(layout, masters).values():
        for layer, (x1, y1, x2, y2) in macro["pins"][net]:
            if layer not in sheet:
                raise CheckError(f"no resistance for layer {layer} of {macro['master']}'s {net} pins")
            if x2 - x1 >= y2 - y1:
                wire = Wire(net, layer, "PIN", (x1, (y1 + y2) // 2), (x2, (y1 + y2) // 2), y2 - y1)
            else:
                wire = Wire(net, layer, "PIN", ((x1 + x2) // 2, y1), ((x1 + x2) // 2, y2), x2 - x1)
            wire.per_um = sheet[layer] / (wire.width / layout.scale)
            wires.append(wire)
    return wires


def net_wires(layout, net, masters, sheet):
    """Fresh copies of the net's wires, each M1 rail lumped with the M2 rail on it, and the macros' pins."""
    rails, wires = {}, pin_wires(layout, net, masters, sheet)
    for original in layout.wires:
        if original.net != net:
            continue
        wire = copy.copy(original)
        wire.nodes = {}
        if wire.layer in RAIL_LAYERS and wire.shape == "FOLLOWPIN":
            rails.setdefault(wire.key()[:3], {}).setdefault(wire.layer, []).append(wire)
        else:
            if wire.layer not in sheet:
                raise CheckError(f"no resistance for layer {wire.layer}")
            wire.per_um = sheet[wire.layer] / (wire.width / layout.scale)
            wires.append(wire)

    # pdngen can stretch an M2 rail a few nm past its M1 rail to meet the pad
    # of a via stack, so the ends may differ by up to RAIL_END_SLACK um.
    slack = round(RAIL_END_SLACK * layout.scale)
    for key, pair in rails.items():
        for layer in pair:
            pair[layer].sort(key=lambda wire: wire.low)
        lower, upper = (pair.get(layer, []) for layer in RAIL_LAYERS)
        if len(lower) != len(upper):
            raise CheckError(f"{layout.path}: {net} rails at {key[2]} are {len(lower)} on M1 and {len(upper)} on M2, "
                             f"so they cannot be lumped")
        for wire, other in zip(lower, upper):
            if abs(wire.low - other.low) > slack or abs(wire.high - other.high) > slack:
                raise CheckError(f"{layout.path}: {net} rail at {key[2]} from {wire.low} to {wire.high} on M1 is "
                                 f"from {other.low} to {other.high} on M2, so it cannot be lumped")
            wire.layer = RAIL
            wire.low, wire.high = min(wire.low, other.low), max(wire.high, other.high)
            wire.widths = {"M1": wire.width, "M2": other.width}
            wire.per_um = 1.0 / sum(width / layout.scale / sheet[layer] for layer, width in wire.widths.items())
            wires.append(wire)
    return wires


def macro_pins(layout, masters):
    macros = {}
    for name, master, x0, y0, orientation in layout.instances:
        if masters[master]["class"][0] != "BLOCK":
            continue
        size = masters[master]["size"]
        macros[name] = {"master": master, "outline": transform((0, 0, *size), size, orientation, (x0, y0)),
                        "pins": {net: [(layer, transform(rect, size, orientation, (x0, y0)))
                                       for layer, rect in masters[master]["pins"][net]] for net in NETS}}
    return macros


def build(layout, net, masters, sheet, cut, feeds, macro_watts, cell_power, volts):
    scale = layout.scale
    wires = net_wires(layout, net, masters, sheet)
    index = WireIndex(wires)
    network = Network(net)
    pads = {}
    landings = []

    def land(layer, x, y):
        found = index.find(layer, x, y)
        if not found:
            if (layer, x, y) not in pads:
                pads[(layer, x, y)] = network.node(layer, x, y)
            node = pads[(layer, x, y)]
        else:
            node = wire_node(network, found[0], found[0].along(x, y))
            for wire in found[1:]:
                network.join(node, wire_node(network, wire, wire.along(x, y)))
        landings.append((layer, x, y, node))
        return node

    # place the vias
    # A V1 array ties an M1 rail to the M2 rail on it, which are one lumped wire here.
    covered = {}
    for via_net, name, (x, y) in layout.placed_vias:
        if via_net != net:
            continue
        via = layout.vias[name]
        if (via["bottom"], via["top"]) == RAIL_LAYERS:
            rails = [wire for wire in index.find("M1", x, y) if wire.layer == RAIL]
            if len(rails) != 1:
                raise CheckError(f"{layout.path}: {net}: V1 array {name} at ({x}, {y}) is on {len(rails)} rails")
            covered[id(rails[0])] = covered.get(id(rails[0]), 0) + via["span"][0 if rails[0].horizontal else 1]
            continue
        if via["cut"] not in cut:
            raise CheckError(f"no resistance for cut layer {via['cut']}")
        bottom = land(via["bottom"], x, y)
        top = land(via["top"], x, y)
        network.resistor(bottom, top, cut[via["cut"]] / via["cuts"])
    for wire in wires:
        if wire.layer == RAIL and covered.get(id(wire), 0) < 0.9 * (wire.high - wire.low):
            raise CheckError(f"{layout.path}: {net} rail at {wire.centre} from {wire.low} to {wire.high} has V1 cuts "
                             f"over {covered.get(id(wire), 0)} of its length, so it cannot be lumped")

    # join wires that end on others
    for wire in wires:
        for position in (wire.low, wire.high):
            x, y = wire.point(position)
            for layer in wire.widths:
                for other in index.find(layer, x, y):
                    if other is not wire:
                        network.join(wire_node(network, wire, position), wire_node(network, other, other.along(x, y)))

    # feed points
    sources = []
    for layer, x_um, y_um in feeds[net]:
        x, y = round(x_um * scale), round(y_um * scale)
        found = index.find(layer, x, y)
        if not found:
            raise CheckError(f"{net} feed point {layer} ({x_um}, {y_um}) is on no wire of {net}")
        sources.append(wire_node(network, found[0], found[0].along(x, y)))

    # macro entry points
    # A macro draws its current where the top's vias land on its supply pins,
    # shared equally among them.
    macros = macro_pins(layout, masters)
    for name, macro in macros.items():
        x1, y1, x2, y2 = macro["outline"]
        nodes = set()
        for layer, x, y, node in landings:
            if not (x1 <= x <= x2 and y1 <= y <= y2):
                continue
            if any(pin_layer == layer and px1 <= x <= px2 and py1 <= y <= py2
                   for pin_layer, (px1, py1, px2, py2) in macro["pins"][net]):
                nodes.add(network.find(node))
        if not nodes:
            raise CheckError(f"{name} has no {net} entry point: no via of the top lands on its {net} pins")
        if macro["master"] not in macro_watts:
            raise CheckError(f"no power given for {name} ({macro['master']})")
        macro["nodes"] = sorted(nodes)
        for node in macro["nodes"]:
            network.draw(node, macro_watts[macro["master"]] / volts / len(nodes))

    # Rails get nodes at their ends too, so that every cell lies between two.
    for wire in wires:
        if wire.layer == RAIL:
            wire_node(network, wire, wire.low)
            wire_node(network, wire, wire.high)

    # wire resistors
    for wire in wires:
        wire.positions = sorted(wire.nodes)
        for first, second in zip(wire.positions, wire.positions[1:]):
            network.resistor(wire.nodes[first], wire.nodes[second], wire.per_um * (second - first) / scale)

    # cell loads
    # A cell between two rail nodes is shared between them by distance,
    # which leaves the node voltages exact.
    rails = {}
    for wire in wires:
        if wire.layer == RAIL:
            rails.setdefault(wire.centre, []).append(wire)
    loads = []
    for name, master, x0, y0, orientation in layout.instances:
        watts = cell_power.get(name, 0.0)
        if watts <= 0 or masters[master]["class"][0] == "BLOCK":
            continue
        width, height = masters[master]["size"]
        x = x0 + width // 2
        found = [wire for y in (y0, y0 + height) for wire in rails.get(y, ()) if wire.low <= x <= wire.high]
        if not found:
            raise CheckError(f"{name} ({master}) at ({x0}, {y0}) sits on no {net} rail")
        rail = found[0]
        span = min(max(bisect.bisect_right(rail.positions, x) - 1, 0), len(rail.positions) - 2)
        left, right = rail.positions[span], rail.positions[span + 1]
        share = (x - left) / (right - left)
        amps = watts / volts
        network.draw(rail.nodes[left], amps * (1 - share))
        network.draw(rail.nodes[right], amps * share)
        loads.append((name, rail, span, x, amps))
    return network, sources, macros, loads


# solver

def solve(network, sources, options):
    roots = np.array([network.find(node) for node in range(len(network.parent))])
    used = np.unique(roots)
    number = np.full(len(roots), -1)
    number[used] = np.arange(len(used))
    count = len(used)
    edges = np.array(network.edges, dtype=float).reshape(-1, 3)
    first = number[roots[edges[:, 0].astype(int)]]
    second = number[roots[edges[:, 1].astype(int)]]
    keep = first != second
    first, second, siemens = first[keep], second[keep], edges[keep, 2]
    load = np.zeros(count)
    for node, amps in network.current.items():
        load[number[roots[node]]] += amps
    fixed = np.zeros(count, dtype=bool)
    fixed[number[roots[sources]]] = True

    # Every node that draws current must reach a feed point.
    parent = list(range(count))

    def top(node):
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for one, other in zip(first.tolist(), second.tolist()):
        one, other = top(one), top(other)
        if one != other:
            parent[max(one, other)] = min(one, other)
    group = np.array([top(node) for node in range(count)])
    fed = np.isin(group, group[fixed])
    stranded = ~fed & (load > 0)
    if np.any(stranded):
        place = network.places[used[np.argmax(stranded)]]
        raise CheckError(f"{network.net}: {int(stranded.sum())} loaded nodes reach no feed point, such as "
                         f"{place[0]} ({place[1]}, {place[2]})")

    diagonal = np.bincount(first, siemens, count) + np.bincount(second, siemens, count)

    def apply(vector):
        return diagonal * vector - np.bincount(first, siemens * vector[second], count) \
            - np.bincount(second, siemens * vector[first], count)

    # Solve with Jacobi-preconditioned conjugate gradients, the feed points held at zero drop.
    active = fed & ~fixed
    inverse = np.zeros(count)
    inverse[active] = 1.0 / diagonal[active]
    drop = np.zeros(count)
    residual = np.where(active, load, 0.0)
    goal = options.tolerance * np.linalg.norm(residual)
    preconditioned = inverse * residual
    direction = preconditioned.copy()
    product = residual @ preconditioned
    start = time.monotonic()
    iterations = 0
    while np.linalg.norm(residual) > goal:
        if iterations >= options.max_iterations or time.monotonic() - start > options.time_limit:
            raise CheckError(f"{network.net}: the solver did not converge: residual {np.linalg.norm(residual):.3g} A "
                             f"after {iterations} iterations and {time.monotonic() - start:.0f} s, goal {goal:.3g} A")
        step = apply(direction)
        step[~active] = 0.0
        alpha = product / (direction @ step)
        drop += alpha * direction
        residual -= alpha * step
        preconditioned = inverse * residual
        new_product = residual @ preconditioned
        direction = preconditioned + (new_product / product) * direction
        product = new_product
        iterations += 1
        if iterations % 1000 == 0:
            progress(f"    iteration {iterations}: residual {np.linalg.norm(residual):.3g} A, goal {goal:.3g} A")

    # check the balance
    if not np.all(np.isfinite(drop)):
        raise CheckError(f"{network.net}: the solver gave non-finite drops after {iterations} iterations")
    delivered = (load - apply(drop))[fixed].sum()
    drawn = load.sum()
    if abs(delivered - drawn) > 1e-6 * drawn:
        raise CheckError(f"{network.net}: the feed points deliver {delivered:.6g} A but the loads draw {drawn:.6g} A")
    return {"drop": drop, "number": number, "roots": roots, "iterations": iterations,
            "seconds": time.monotonic() - start, "nodes": count, "resistors": len(siemens), "amps": drawn,
            "delivered": delivered}


def cell_drops(result, loads, scale):
    """Drop on the rail under each cell, from the two nodes of its span and the loads along it."""
    spans = {}
    for name, rail, span, x, amps in loads:
        spans.setdefault((id(rail), span), (rail, span, []))[2].append((x, amps, name))
    drops = []
    for rail, span, cells in spans.values():
        left, right = rail.positions[span], rail.positions[span + 1]
        length = (right - left) / scale
        ends = [result["drop"][result["number"][result["roots"][rail.nodes[position]]]] for position in (left, right)]
        cells.sort()
        where = np.array([(x - left) / scale for x, _, _ in cells])
        amps = np.array([amps for _, amps, _ in cells])
        before = np.cumsum(amps * where)
        after = np.append(np.cumsum((amps * (length - where))[::-1])[::-1][1:], 0.0)
        values = ends[0] + (ends[1] - ends[0]) * where / length \
            + rail.per_um / length * ((length - where) * before + where * after)
        for (x, _, name), value in zip(cells, values):
            drops.append((float(value), name, rail.point(x)))
    return drops


# power inputs

def powered_cells(layout, masters):
    return [(name, master) for name, master, *_ in layout.instances
            if masters[master]["class"][0] == "CORE" and masters[master]["class"][-1] not in ("WELLTAP", "SPACER")]


def read_cell_power(path, layout, masters):
    cells = powered_cells(layout, masters)
    if not Path(path).is_file():
        raise CheckError(f"{path} does not exist: the top's sign-off run gives each cell's power")
    progress(f"reading {path}")
    lines = Path(path).read_text().splitlines()
    header = lines[0].split("\t") if lines else []
    if header[:1] != ["instance"] or "total_w" not in header:
        raise CheckError(f"{path}: unparsed header: {lines[0] if lines else 'empty file'}")
    column = header.index("total_w")
    power = {}
    for line in lines[1:]:
        words = line.split("\t")
        if len(words) != len(header):
            raise CheckError(f"{path}: unparsed line: {line}")
        power[words[0]] = float(words[column])
    names = {name for name, *_ in layout.instances} | layout.spacers
    stale = [name for name in power if name not in names]
    missing = [name for name, _ in cells if name not in power]
    if stale or missing:
        raise CheckError(f"{path} does not fit the layout: {len(stale)} of its instances are not placed, "
                         f"{len(missing)} placed cells are not in it")
    if not cells:
        raise CheckError("the layout has no standard cells to load")
    cell_power = {name: power[name] for name, _ in cells}
    return cell_power, f"{sum(cell_power.values()) * 1e3:.4g} mW, each cell's own, from {path}"


def read_feeds(path):
    if not Path(path).is_file():
        raise CheckError(f"{path} does not exist")
    sources = tomllib.loads(Path(path).read_text()).get("power", {}).get("sources", {})
    feeds = {}
    for net in NETS:
        points = sources.get(net)
        if not points or any(len(point) != 3 for point in points):
            raise CheckError(f"{path}: no sources.{net} of layer, x, y")
        feeds[net] = [(str(layer), float(x), float(y)) for layer, x, y in points]
    return feeds


def read_limit(path):
    if not Path(path).is_file():
        raise CheckError(f"{path} does not exist")
    limit = tomllib.loads(Path(path).read_text()).get("limits", {}).get("ir_drop_pct")
    if not isinstance(limit, (int, float)):
        raise CheckError(f"{path}: no ir_drop_pct under [limits]")
    return float(limit)


def read_tile_report(report, gds):
    """Each tile's power and its own drop on each rail, from the tile's
    sign-off report, which must have judged the GDS that the top takes."""
    for path in (report, gds):
        if not Path(path).is_file():
            raise CheckError(f"{path} does not exist: the tile's sign-off run of this build gives its power and drop")
    data = json.loads(Path(report).read_text())
    digest = hashlib.sha256(Path(gds).read_bytes()).hexdigest()
    judged = {name: value for name, value in data.get("inputs", {}).items() if Path(name).name == Path(gds).name}
    if not judged:
        raise CheckError(f"{report} names no {Path(gds).name} among its inputs")
    if digest not in judged.values():
        raise CheckError(f"{report} judged another {Path(gds).name} than {gds}: it is not this build's")
    power = data.get("figures", {}).get("power_mw")
    if not isinstance(power, (int, float)) or power <= 0:
        raise CheckError(f"{report} has no power_mw figure")
    drops = {}
    for item in data.get("checks", {}).get("ir", {}).get("items", []):
        match = re.fullmatch(r"drop/(\w+)", item.get("name", ""))
        if match and match[1] in NETS:
            value = re.match(r"\s*([\d.]+) %", item.get("text", ""))
            if not value:
                raise CheckError(f"{report}: unparsed ir item: {item}")
            drops[match[1]] = float(value[1])
    if set(drops) != set(NETS):
        raise CheckError(f"{report} has no drop/VDD and drop/VSS items under ir")
    source = f"the tile's sign-off report {report} ({data.get('verdict', 'no verdict')}, of {gds})"
    return float(power), drops, source


# analysis

def analyse(layout, masters, kit, feeds, inputs, options):
    _, sheet, cut, _ = kit
    volts = inputs["volts"]
    nets = {}
    for net in NETS:
        progress(f"{net}: building the network")
        network, sources, macros, loads = build(layout, net, masters, sheet, cut, feeds, inputs["macro_watts"],
                                                inputs["cell_power"], volts)
        progress(f"  {len(network.parent)} nodes, {len(network.edges)} resistors, {len(sources)} feed points, "
                 f"{len(loads)} loaded cells, {len(macros)} macros")
        progress(f"{net}: solving")
        result = solve(network, sources, options)
        progress(f"  {result['nodes']} nodes after joins, {result['amps'] * 1e3:.2f} mA, "
                 f"{result['iterations']} iterations, {result['seconds']:.1f} s")

        def drop_at(node):
            return float(result["drop"][result["number"][result["roots"][node]]])

        # worst node of the grid
        index = int(np.argmax(result["drop"]))
        node = int(np.where(result["number"] >= 0)[0][index])
        layer, x, y = network.places[node]
        worst = (float(result["drop"][index]), f"{layer} ({x / layout.scale:.3f}, {y / layout.scale:.3f})")

        # worst cell pin
        cells = cell_drops(result, loads, layout.scale)
        cell = max(cells, default=(0.0, None, (0, 0)))
        cell = (cell[0], f"{cell[1]} on the rail at ({cell[2][0] / layout.scale:.3f}, {cell[2][1] / layout.scale:.3f})")
        if cell[0] > worst[0]:
            worst = cell
        entries = {name: {"master": macro["master"], "worst": max(drop_at(node) for node in macro["nodes"]),
                          "mean": sum(drop_at(node) for node in macro["nodes"]) / len(macro["nodes"]),
                          "points": len(macro["nodes"])} for name, macro in macros.items()}
        nets[net] = {"result": result, "worst": worst, "cell": cell, "entries": entries, "sources": len(sources),
                     "cells": len(loads)}
    return nets


def judge(nets, inputs, limits):
    volts = inputs["volts"]
    lines, failures = [], []
    for net in NETS:
        found = nets[net]
        top_pct = 100 * found["worst"][0] / volts
        tiles = {name: entry for name, entry in found["entries"].items() if entry["master"] == inputs["tile_master"]}
        files = {name: entry for name, entry in found["entries"].items() if entry["master"] == inputs["regfile_master"]}
        tile = max(tiles, key=lambda name: tiles[name]["worst"])
        regfile = max(files, key=lambda name: files[name]["worst"]) if files else None
        tile_pct = 100 * tiles[tile]["worst"] / volts
        block_pct = tile_pct + inputs["tile_drop"][net]
        found.update(top_pct=top_pct, tile=tile, tile_pct=tile_pct, block_pct=block_pct, regfile=regfile)
        if top_pct > limits["top"]:
            failures.append(f"{net}: {top_pct:.3f}% in the top, over its {limits['top']}% share, at {found['worst'][1]}")
        if block_pct > limits["block"]:
            failures.append(f"{net}: {block_pct:.3f}% at {tile}, over {limits['block']}% "
                            f"({tile_pct:.3f}% in the top + {inputs['tile_drop'][net]}% in the tile)")
    return failures


def summary(layout, nets, inputs, limits, kit, failures, title):
    _, sheet, cut, origin = kit
    volts = inputs["volts"]
    millivolts = lambda value: f"{value * 1e3:.2f}"
    lines = [title, "", f"DEF: {layout.path} ({layout.design})", f"supply: {volts} V", ""]

    lines += ["Inputs", "------", ""]
    for label, value in inputs["sources"]:
        lines.append(f"  {label}: {value}")
    lines += ["", "Resistances (ohm a square, ohm a cut)", ""]
    for name in sorted(sheet, key=lambda name: (len(name), name)):
        lines.append(f"  {name:<4} {sheet[name]:8.4f}  {origin[name]}")
    for name in sorted(cut, key=lambda name: (len(name), name)):
        lines.append(f"  {name:<4} {cut[name]:8.4f}  {origin[name]}")
    lines += ["", "Each M1 rail is lumped with the M2 rail on it, which its V1 array joins along the whole length.",
              "A cell's current enters its rails at the cell's centre. The macros' supply pins are wires of the",
              "grid, and a macro's current is shared equally among the top's vias that land on them.", ""]

    lines += ["Drop per rail", "-------------", ""]
    lines.append(f"  {'rail':<4} {'feeds':>5} {'nodes':>7} {'mA':>8} {'worst mV':>9} {'%':>7} {'limit %':>8}  worst node")
    for net in NETS:
        found = nets[net]
        lines.append(f"  {net:<4} {found['sources']:>5} {found['result']['nodes']:>7} "
                     f"{found['result']['amps'] * 1e3:>8.2f} {millivolts(found['worst'][0]):>9} "
                     f"{found['top_pct']:>7.3f} {limits['top']:>8}  {found['worst'][1]}")
    lines += ["", f"  {'rail':<4} {'worst tile':<12} {'mV':>7} {'top %':>7} {'tile %':>7} {'sum %':>7} {'limit %':>8}"]
    for net in NETS:
        found = nets[net]
        entry = found["entries"][found["tile"]]
        lines.append(f"  {net:<4} {found['tile']:<12} {millivolts(entry['worst']):>7} {found['tile_pct']:>7.3f} "
                     f"{inputs['tile_drop'][net]:>7} {found['block_pct']:>7.3f} {limits['block']:>8}")
    lines += ["", f"  {'rail':<4} {'worst register file':<40} {'mV':>7} {'%':>7}"]
    for net in NETS:
        found = nets[net]
        name = found["regfile"]
        value = found["entries"][name]["worst"] if name else 0.0
        lines.append(f"  {net:<4} {name or '-':<40} {millivolts(value):>7} {100 * value / volts:>7.3f}")
    lines += ["", f"  {'rail':<4} {'mV':>7} {'%':>7}  worst cell"]
    for net in NETS:
        found = nets[net]
        lines.append(f"  {net:<4} {millivolts(found['cell'][0]):>7} {100 * found['cell'][0] / volts:>7.3f}  "
                     f"{found['cell'][1]}")

    lines += ["", "Macros", "------", "", f"  {'instance':<40} {'entries':>7} {'VDD worst':>9} {'VDD mean':>9} "
              f"{'VSS worst':>9} {'VSS mean':>9}  (mV)"]
    for name in nets["VDD"]["entries"]:
        vdd, vss = nets["VDD"]["entries"][name], nets["VSS"]["entries"][name]
        lines.append(f"  {name:<40} {vdd['points']:>3}/{vss['points']:<3} {millivolts(vdd['worst']):>9} "
                     f"{millivolts(vdd['mean']):>9} {millivolts(vss['worst']):>9} {millivolts(vss['mean']):>9}")

    lines += ["", "Solver", "------", ""]
    for net in NETS:
        result = nets[net]["result"]
        lines.append(f"  {net}: {result['nodes']} nodes, {result['resistors']} resistors, {result['iterations']} "
                     f"iterations to a relative residual of {inputs['tolerance']:g}, {result['seconds']:.1f} s, "
                     f"feeds deliver {result['delivered'] * 1e3:.3f} mA of {result['amps'] * 1e3:.3f} mA")
    lines.append("")
    lines += [f"FAIL {failure}" for failure in failures]
    lines.append("FAIL" if failures else "PASS")
    return lines


# self-test

def cut_straps(layout, feeds, outline, keep_one):
    """A copy without the M7 straps over one tile, or with one of each net left there."""
    x1, y1, x2, y2 = outline
    over = [wire for wire in layout.wires if wire.layer == FEED_LAYER and not wire.horizontal
            and wire.centre + wire.width // 2 > x1 and wire.centre - wire.width // 2 < x2
            and wire.low < y2 and wire.high > y1]
    kept = set()
    if keep_one:
        middle = (x1 + x2) // 2
        for net in NETS:
            mine = [wire for wire in over if wire.net == net]
            if mine:
                kept.add(id(min(mine, key=lambda wire: abs(wire.centre - middle))))
    removed = [wire for wire in over if id(wire) not in kept]
    changed = copy.copy(layout)
    changed.wires = [wire for wire in layout.wires if all(wire is not other for other in removed)]
    for wire in removed:
        for low, high in ((wire.low, y1), (y2, wire.high)):
            if high > low:
                piece = copy.copy(wire)
                piece.low, piece.high = low, high
                changed.wires.append(piece)

    def gone(net, layer, x, y):
        return any(wire.net == net and wire.layer == layer and abs(x - wire.centre) * 2 <= wire.width
                   and y1 <= y <= y2 for wire in removed)

    changed.placed_vias = [(net, name, point) for net, name, point in layout.placed_vias
                           if not gone(net, layout.vias[name]["top"], *point)
                           and not gone(net, layout.vias[name]["bottom"], *point)]
    changed_feeds = {net: [(layer, x, y) for layer, x, y in feeds[net]
                           if not gone(net, layer, round(x * layout.scale), round(y * layout.scale))] for net in NETS}
    dropped = len(layout.placed_vias) - len(changed.placed_vias)
    lost = sum(len(feeds[net]) - len(changed_feeds[net]) for net in NETS)
    return changed, changed_feeds, len(removed), dropped, lost


def drop_feeds(layout, feeds, outline):
    """The feed points without those over one tile, as if the M8 straps
    above it were not joined to the top's M7 straps."""
    x1, y1, x2, y2 = outline
    kept = {net: [(layer, x, y) for layer, x, y in feeds[net]
                  if not (x1 <= round(x * layout.scale) <= x2 and y1 <= round(y * layout.scale) <= y2)]
            for net in NETS}
    return kept, sum(len(feeds[net]) - len(kept[net]) for net in NETS)


def selftest(layout, masters, kit, feeds, inputs, limits, options, good_failures, nets):
    lines = ["", "Self-test", "---------", ""]
    passed = True
    if good_failures:
        lines.append("the layout as built fails, so the self-test cannot pass")
        passed = False
    tile = nets["VDD"]["tile"]
    outline = macro_pins(layout, masters)[tile]["outline"]

    # One strap of each net left at the tile's middle: a probe, not a bad
    # input. Its drop lies just under the top's limit (1.98% with the
    # tile's sign-off power), so the check may pass it; its figures show
    # how the check responds.
    changed, changed_feeds, removed, dropped, lost = cut_straps(layout, feeds, outline, True)
    text = f"one M7 strap of each net left at the middle of {tile} ({removed} cut, {dropped} vias and {lost} feed points gone)"
    progress(f"self-test: {text}")
    try:
        bad = analyse(changed, masters, kit, changed_feeds, inputs, options)
        failures = judge(bad, inputs, limits)
        worst = ", ".join(f"{net} {bad[net]['tile']} {bad[net]['tile_pct']:.3f}%" for net in NETS)
        lines.append(f"probe, not judged: {text}: worst tiles {worst}, "
                     f"{'over a limit' if failures else 'within the limits'}")
    except CheckError as error:
        lines.append(f"probe, not judged: {text}: the check stopped with: {error}")

    # Every feed point over the tile gone, as if the chip's M8 straps were
    # not joined to the M7 straps above it: a bad grid, which must fail.
    changed_feeds, lost = drop_feeds(layout, feeds, outline)
    text = f"no feed point over {tile} ({lost} feed points gone, the M7 straps and vias kept)"
    progress(f"self-test: {text}")
    try:
        bad = analyse(layout, masters, kit, changed_feeds, inputs, options)
        failures = judge(bad, inputs, limits)
        caught = [failure for failure in failures if tile in failure or "in the top" in failure]
        worst = ", ".join(f"{net} {bad[net]['tile']} {bad[net]['tile_pct']:.3f}%" for net in NETS)
        if caught and bad["VDD"]["tile"] == tile:
            lines.append(f"caught: {text}: {caught[0]} (worst tiles {worst})")
        else:
            lines.append(f"NOT caught: {text}: worst tiles {worst}")
            passed = False
    except CheckError as error:
        lines.append(f"NOT caught as a drop: {text}: the check stopped with: {error}")
        passed = False

    # cut every strap over it
    changed, changed_feeds, removed, dropped, lost = cut_straps(layout, feeds, outline, False)
    text = f"every M7 strap over {tile} cut ({removed} cut, {dropped} vias and {lost} feed points gone)"
    progress(f"self-test: {text}")
    try:
        analyse(changed, masters, kit, changed_feeds, inputs, options)
        lines.append(f"NOT caught: {text}: the check ran through")
        passed = False
    except CheckError as error:
        if tile in str(error):
            lines.append(f"caught: {text}: {error}")
        else:
            lines.append(f"NOT caught for the tile: {text}: {error}")
            passed = False
    lines.append("")
    lines.append("SELF-TEST PASS" if passed else "SELF-TEST FAIL")
    return lines, passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the top")
    parser.add_argument("--grid-def", help="DEF whose supply wiring replaces that of --def, which then gives only the cells")
    parser.add_argument("--lefs", required=True, help="cell and macro LEFs, space separated")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--rc", required=True, help="the kit's set_layer_rc script")
    parser.add_argument("--sources", required=True, help="TOML with the feed points under [power]")
    parser.add_argument("--limits", required=True, help="TOML with ir_drop_pct under [limits], the top's share")
    parser.add_argument("--block-limit-pct", type=float, required=True, help="drop per rail of tile and top together")
    parser.add_argument("--supply", type=float, required=True, help="V")
    parser.add_argument("--tile-master", required=True)
    parser.add_argument("--tile-report", required=True, help="the tile's sign-off report.json: power_mw and its own drop")
    parser.add_argument("--tile-gds", required=True, help="the tile's GDS that the top takes; the report must have judged it")
    parser.add_argument("--regfile-master", required=True)
    parser.add_argument("--regfile-mw", type=float, required=True, help="power of each register file")
    parser.add_argument("--regfile-mw-source", required=True)
    parser.add_argument("--power-report", required=True, help="the top's sign-off instances.tsv: each cell's power")
    parser.add_argument("--output", required=True, help="folder of the summary")
    parser.add_argument("--tolerance", type=float, default=1e-10)
    parser.add_argument("--max-iterations", type=int, default=200000)
    parser.add_argument("--time-limit", type=float, default=120.0, help="s for each solve")
    parser.add_argument("--selftest", action="store_true",
                        help="also cut the M7 straps over the worst tile, which must fail")
    options = parser.parse_args()

    output = Path(options.output)
    output.mkdir(parents=True, exist_ok=True)
    report = output / ("selftest.txt" if options.selftest else "summary.txt")
    report.unlink(missing_ok=True)
    start = time.monotonic()
    try:
        kit = read_kit(options.tech_lef, options.rc)
        layers = kit[0]
        lefs = options.lefs.split()
        masters = read_lefs(lefs, 1000)
        layout = read_def(options.def_file, masters, layers)
        if layout.scale != 1000:
            masters = read_lefs(lefs, layout.scale)
        if options.grid_def:
            take_grid(layout, read_def(options.grid_def, masters, layers, cells=False))
        for master in (options.tile_master, options.regfile_master):
            if master not in masters or masters[master]["class"][0] != "BLOCK":
                raise CheckError(f"no LEF gives {master} as a block")
        blocks = {master for _, master, *_ in layout.instances if masters[master]["class"][0] == "BLOCK"}
        if not blocks <= {options.tile_master, options.regfile_master}:
            raise CheckError(f"no power given for {', '.join(sorted(blocks - {options.tile_master, options.regfile_master}))}")
        feeds = read_feeds(options.sources)
        limits = {"top": read_limit(options.limits), "block": options.block_limit_pct}
        cell_power, cell_source = read_cell_power(options.power_report, layout, masters)
        tile_mw, tile_drop, tile_source = read_tile_report(options.tile_report, options.tile_gds)
        copies = {master: sum(1 for _, kind, *_ in layout.instances if kind == master)
                  for master in (options.tile_master, options.regfile_master)}
        inputs = {
            "volts": options.supply, "tile_master": options.tile_master, "regfile_master": options.regfile_master,
            "macro_watts": {options.tile_master: tile_mw * 1e-3, options.regfile_master: options.regfile_mw * 1e-3},
            "cell_power": cell_power, "tile_drop": tile_drop, "tolerance": options.tolerance,
            "sources": [
                (f"{options.tile_master}, each of {copies[options.tile_master]}", f"{tile_mw:.4g} mW, {tile_source}"),
                (f"{options.regfile_master}, each of {copies[options.regfile_master]}",
                 f"{options.regfile_mw} mW, {options.regfile_mw_source}"),
                ("the top's own cells", cell_source),
                ("the tile's own drop", f"{tile_drop['VDD']}% on VDD, {tile_drop['VSS']}% on VSS, {tile_source}"),
                ("feed points", f"{len(feeds['VDD'])} on VDD, {len(feeds['VSS'])} on VSS, from {options.sources}"),
                ("limits", f"{limits['top']}% in the top ({options.limits}), {limits['block']}% for tile and top"),
            ],
        }
        total = copies[options.tile_master] * tile_mw + copies[options.regfile_master] * options.regfile_mw \
            + sum(cell_power.values()) * 1e3
        inputs["sources"].append(("total", f"{total:.2f} mW, {total / options.supply:.1f} mA a rail"))
        for label, value in inputs["sources"]:
            progress(f"  {label}: {value}")

        nets = analyse(layout, masters, kit, feeds, inputs, options)
        failures = judge(nets, inputs, limits)
        lines = summary(layout, nets, inputs, limits, kit, failures, "Static IR drop of the top")
        status = 1 if failures else 0
        if options.selftest:
            extra, passed = selftest(layout, masters, kit, feeds, inputs, limits, options, failures, nets)
            lines += extra
            status = 0 if passed else 1
    except (CheckError, OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
        lines = ["Static IR drop of the top", "", f"ir_check: cannot judge the drop: {error}", "FAIL"]
        status = 2
    lines.append(f"run time {time.monotonic() - start:.0f} s")
    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"wrote {report}")
    return status


if __name__ == "__main__":
    sys.exit(main())
