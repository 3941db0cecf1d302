#!/usr/bin/env python3
"""Floorplan and scan check of a placed level."""

import argparse
import math
import re
import statistics
import sys
import tempfile
import tomllib
from pathlib import Path

ORIENTS = {
    "N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "E": (0, 1, -1, 0), "W": (0, -1, 1, 0),
    "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FE": (0, 1, 1, 0), "FW": (0, -1, -1, 0),
}
SAME_Y = 0.001
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
SPARE = re.compile(r"spare_c(\d\d)_\d+")
TIE_NET = re.compile(r"spare_c\d\d_(low|high)")
REVISION_BITS = 8
REVISION_GAP = 0.5


class CheckError(Exception):
    pass


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^([A-Z_]+)\s*:?=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def read_lef_sizes(paths):
    sizes, classes, sites = {}, {}, {}
    for path in paths:
        macro = site = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SITE" and macro is None and len(words) == 2:
                site = words[1]
            elif words[0] == "SIZE" and len(words) >= 4:
                size = (float(words[1]), float(words[3]))
                if macro:
                    sizes[macro] = size
                elif site:
                    sites[site] = size
            elif words[0] == "CLASS" and macro:
                classes[macro] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "END" and len(words) == 2 and words[1] in (macro, site):
                macro = site = None
    return sizes, classes, sites


def read_lef_pins(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pin = words[1], None
                directions[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin and words[1] in ("INPUT", "OUTPUT"):
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) == 2 and words[1] == pin:
                pin = None
    return directions


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\s*$(.*?)^END {name}\s*$", text, re.M | re.S)
    return match.group(1) if match else ""


def statements(body):
    return [s.strip() for s in body.split(";") if s.strip().startswith("-")]


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise CheckError(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    design = {"scale": scale, "die": tuple(int(v) / scale for v in die.groups())}

    design["rows"] = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M):
        site, x, y, _, count_x, count_y, step_x, step_y = match.groups()
        design["rows"].append((site, int(x) / scale, int(y) / scale, int(count_x), int(count_y)))

    design["components"] = {}
    for statement in statements(section(text, "COMPONENTS")):
        match = re.match(r"- (\S+) (\S+)(.*)", statement, re.S)
        if not match:
            raise CheckError(f"unparsed component: {statement[:80]}")
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        design["components"][unescape(name)] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
        }

    design["pins"] = {}
    for statement in statements(section(text, "PINS")):
        name = unescape(statement.split()[1])
        if "+ SPECIAL" in statement or "USE POWER" in statement or "USE GROUND" in statement:
            design["pins"][name] = {"special": True}
            continue
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not layer or not place:
            design["pins"][name] = {"special": False, "placed": False}
            continue
        a, b, c, d = ORIENTS[place.group(4)]
        ox, oy = int(place.group(2)), int(place.group(3))
        corners = []
        for px, py in ((int(layer.group(2)), int(layer.group(3))), (int(layer.group(4)), int(layer.group(5)))):
            corners.append((ox + a * px + b * py, oy + c * px + d * py))
        xs = sorted(p[0] for p in corners)
        ys = sorted(p[1] for p in corners)
        design["pins"][name] = {
            "special": False, "placed": True, "layer": layer.group(1),
            "box": (xs[0] / scale, ys[0] / scale, xs[1] / scale, ys[1] / scale),
            "x": (xs[0] + xs[1]) / 2 / scale, "y": (ys[0] + ys[1]) / 2 / scale,
        }

    design["nets"] = {}
    for statement in statements(section(text, "NETS")):
        name = unescape(statement.split()[1])
        # Connections come before the first option, ahead of any routed wire's points.
        head = statement.split(" + ")[0]
        connections = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
        layers = set(re.findall(r"(?:ROUTED|NEW) (\S+)", statement))
        design["nets"][name] = {"pins": connections, "layers": layers}

    design["special_layers"] = set()
    for statement in statements(section(text, "SPECIALNETS")):
        design["special_layers"].update(re.findall(r"(?:ROUTED|NEW) (M\d+|Pad)", statement))

    design["blockages"] = []
    for match in re.finditer(r"- PLACEMENT[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                             section(text, "BLOCKAGES")):
        design["blockages"].append(tuple(int(v) / scale for v in match.groups()))

    design["tracks"] = set(re.findall(r"^TRACKS [XY] -?\d+ DO \d+ STEP \d+ LAYER (\S+) ;", text, re.M))
    return design


def read_rules(path):
    rules = {"side": [], "middle": [], "lanes": [], "facing": [], "through": [], "corner": 0.0}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        kind = words[0]
        if kind == "side" and len(words) == 4:
            rules["side"].append((words[1], words[2], words[3].split(",")))
        elif kind == "middle" and len(words) == 4:
            rules["middle"].append((words[1], words[2], float(words[3])))
        elif kind == "lanes" and len(words) == 4:
            rules["lanes"].append((words[1], words[2], int(words[3])))
        elif kind == "facing" and len(words) == 3:
            rules["facing"].append((words[1], words[2]))
        elif kind == "through" and len(words) == 4:
            rules["through"].append((words[1], words[2], float(words[3])))
        elif kind == "corner" and len(words) == 2:
            rules["corner"] = float(words[1])
        else:
            raise CheckError(f"{path}:{number}: unparsed rule: {line}")
    return rules


def bus_bits(design, base):
    bits = {}
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        match = re.fullmatch(rf"{re.escape(base)}\[(\d+)\]", name)
        if match:
            bits[int(match.group(1))] = pin
        elif name == base:
            bits[None] = pin
    return bits


def edge_of(design, pin):
    x0, y0, x1, y1 = design["die"]
    bx0, by0, bx1, by1 = pin["box"]
    if bx0 <= x0 + 1e-6:
        return "west"
    if bx1 >= x1 - 1e-6:
        return "east"
    if by0 <= y0 + 1e-6:
        return "south"
    if by1 >= y1 - 1e-6:
        return "north"
    return "inside"


def check_outline(design, settings, failures):
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    expected = (float(settings["DIE_WIDTH"]), float(settings["DIE_HEIGHT"]))
    print(f"  die {width:.3f} x {height:.3f} um, settings {expected[0]} x {expected[1]} um")
    if abs(width - expected[0]) > 0.001 or abs(height - expected[1]) > 0.001:
        failures.append(("outline", f"die {width:.3f} x {height:.3f} differs from the settings"))


def check_utilization(design, sizes, sites, classes, target, tolerance, failures):
    row_area = 0.0
    for site, x, y, count_x, count_y in design["rows"]:
        if site not in sites:
            raise CheckError(f"site {site} not in the LEF files")
        row_area += count_x * count_y * sites[site][0] * sites[site][1]
    cell_area = 0.0
    for name, component in design["components"].items():
        if component["master"] not in sizes:
            raise CheckError(f"cell {component['master']} of {name} not in the LEF files")
        # macros stand on no row, and fillers of a filled layout hold no logic
        if classes.get(component["master"], "").startswith(("BLOCK", "CORE SPACER")):
            continue
        width, height = sizes[component["master"]]
        cell_area += width * height
    utilization = 100.0 * cell_area / row_area
    print(f"  cells {cell_area:.1f} um2 in rows of {row_area:.1f} um2: {utilization:.1f}% "
          f"(target {target} +- {tolerance})")
    if abs(utilization - target) > tolerance:
        failures.append(("utilization", f"{utilization:.1f}% is outside {target} +- {tolerance}%"))


def check_keepouts(design, sizes, classes, halo, failures):
    xs = [x for _, x, _, _, _ in design["rows"]]
    ys = [y for _, _, y, _, _ in design["rows"]]
    core = (min(xs), min(ys),
            max(x + n * 0.054 for _, x, _, n, _ in design["rows"]),
            max(y + 0.27 for _, _, y, _, _ in design["rows"]))
    macros = []
    outside = unplaced = blocked = crowded = 0
    for name, component in design["components"].items():
        if component["status"] == "UNPLACED":
            unplaced += 1
            continue
        width, height = sizes[component["master"]]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (component["x"], component["y"], component["x"] + width, component["y"] + height)
        if classes.get(component["master"], "").startswith("BLOCK"):
            macros.append((name, box))
            continue
        if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
            outside += 1
        for blockage in design["blockages"]:
            # Cells that only touch a blockage's edge are not on it.
            if (box[0] < blockage[2] - 1e-3 and box[2] > blockage[0] + 1e-3
                    and box[1] < blockage[3] - 1e-3 and box[3] > blockage[1] + 1e-3):
                blocked += 1
        component["box"] = box
    for name, box in macros:
        keep = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
        for other in design["components"].values():
            cell = other.get("box")
            if cell and cell[0] < keep[2] and cell[2] > keep[0] and cell[1] < keep[3] and cell[3] > keep[1]:
                crowded += 1
    print(f"  {unplaced} unplaced, {outside} outside the rows, {blocked} on placement blockages, "
          f"{crowded} in macro halos of {halo} um")
    for count, what in ((unplaced, "unplaced cells"), (outside, "cells outside the core rows"),
                        (blocked, "cells on placement blockages"), (crowded, "cells inside a macro halo")):
        if count:
            failures.append(("keepouts", f"{count} {what}"))
    return macros


def check_flavours(design, share_max, failures):
    counts = {}
    for component in design["components"].values():
        match = re.search(r"_ASAP7_75t_(SL|L|R)$", component["master"])
        flavour = match.group(1) if match else "other"
        counts[flavour] = counts.get(flavour, 0) + 1
    total = sum(counts.values())
    share = 100.0 * counts.get("SL", 0) / total if total else 0.0
    print(f"  {total} cells, SLVT {share:.1f}% (at most {share_max}%)")
    if share > share_max:
        failures.append(("flavours", f"SLVT cells are {share:.1f}%, over {share_max}%"))


def check_macros(design, macros, orients, failures):
    if not macros:
        print("  no macros")
        return
    for name, box in macros:
        orient = design["components"][name]["orient"]
        if orient not in orients:
            failures.append(("macros", f"{name} is {orient}, allowed {' '.join(orients)}"))
    print(f"  {len(macros)} macros, allowed orientations {' '.join(orients)}")


def check_pins(design, rules, failures):
    pins = {name: pin for name, pin in design["pins"].items() if not pin["special"]}
    unplaced = [name for name, pin in pins.items() if not pin["placed"]]
    if unplaced:
        failures.append(("pins", f"{len(unplaced)} pins unplaced, such as {unplaced[0]}"))
        return
    x0, y0, x1, y1 = design["die"]

    covered = set()
    for pattern, edge, layers in rules["side"]:
        regex = re.compile(pattern.replace("*", ".*") + r"(\[\d+\])?")
        matched = [name for name in pins if regex.fullmatch(name)]
        if not matched:
            failures.append(("pins", f"side rule {pattern} matches no pin"))
        for name in matched:
            covered.add(name)
            pin = pins[name]
            if edge_of(design, pin) != edge or pin["layer"] not in layers:
                failures.append(("pins", f"{name} is on the {edge_of(design, pin)} edge on {pin['layer']}, "
                                 f"expected {edge} on {'/'.join(layers)}"))
    for name in sorted(set(pins) - covered):
        failures.append(("pins", f"{name} has no side rule"))

    gap = rules["corner"]
    for name, pin in pins.items():
        along = pin["x"] if edge_of(design, pin) in ("south", "north") else pin["y"]
        low, high = (x0, x1) if edge_of(design, pin) in ("south", "north") else (y0, y1)
        if along - low < gap or high - along < gap:
            failures.append(("pins", f"{name} lies within {gap} um of a corner"))

    for name, edge, tolerance in rules["middle"]:
        pin = pins.get(name)
        if pin is None:
            failures.append(("pins", f"no pin {name}"))
            continue
        middle = (x0 + x1) / 2 if edge in ("south", "north") else (y0 + y1) / 2
        along = pin["x"] if edge in ("south", "north") else pin["y"]
        print(f"  {name} at {along:.3f}, middle {middle:.3f}")
        if abs(along - middle) > tolerance:
            failures.append(("offsets", f"{name} at {along:.3f} is more than {tolerance} um off the middle"))

    xs = [x for _, x, _, _, _ in design["rows"]]
    core_left = min(xs)
    core_right = max(x + n * 0.054 for _, x, _, n, _ in design["rows"])
    for base, edge, per_lane in rules["lanes"]:
        bits = bus_bits(design, base)
        if not bits:
            failures.append(("offsets", f"no bus {base}"))
            continue
        lanes = len(bits) // per_lane
        width = (core_right - core_left) / lanes
        wrong = [bit for bit, pin in bits.items()
                 if not core_left + (bit // per_lane) * width <= pin["x"] <= core_left + (bit // per_lane + 1) * width]
        print(f"  {base}: {len(bits)} bits in {lanes} lanes of {width:.2f} um, {len(wrong)} outside their lane")
        if wrong:
            failures.append(("offsets", f"{base}[{wrong[0]}] and {len(wrong) - 1} more lie outside their lane"))

    for west, east in rules["facing"]:
        west_bits, east_bits = bus_bits(design, west), bus_bits(design, east)
        if set(west_bits) != set(east_bits) or not west_bits:
            failures.append(("offsets", f"{west} and {east} differ in width"))
            continue
        worst = max(abs(west_bits[b]["y"] - east_bits[b]["y"]) for b in west_bits)
        layers = [b for b in west_bits if west_bits[b]["layer"] != east_bits[b]["layer"]]
        print(f"  {west} faces {east}: worst y offset {worst * 1000:.1f} nm, {len(layers)} on other layers")
        if worst > SAME_Y or layers:
            failures.append(("offsets", f"{west} and {east} are not on the same layer and track"))

    for source, target, tolerance in rules["through"]:
        source_bits, target_bits = bus_bits(design, source), bus_bits(design, target)
        if set(source_bits) != set(target_bits) or not source_bits:
            failures.append(("offsets", f"{source} and {target} differ in width"))
            continue
        worst = max(abs(source_bits[b]["y"] - target_bits[b]["y"]) for b in source_bits)
        print(f"  {source} passes to {target}: worst y offset {worst * 1000:.1f} nm")
        if worst > tolerance:
            failures.append(("offsets", f"{source} to {target} bends by {worst * 1000:.1f} nm"))


def check_chains(design, chains, first_chain, failures):
    scan = {name for name, c in design["components"].items() if c["master"].startswith("SDF")}
    if not scan:
        failures.append(("chains", "no scan flops"))
        return
    flops = {name for name, c in design["components"].items()
             if re.match(r"(DFF|SDF)", c["master"])}
    if flops - scan:
        failures.append(("chains", f"{len(flops - scan)} flops without scan"))

    readers, driver_of = {}, {}
    for net, data in design["nets"].items():
        for inst, pin in data["pins"]:
            if inst == "PIN":
                continue
            master = design["components"].get(inst, {}).get("master", "")
            if pin in ("QN", "Q", "Y"):
                driver_of[net] = (inst, master)
            readers.setdefault(net, []).append((inst, pin))
    net_of = {}
    for net, data in design["nets"].items():
        for inst, pin in data["pins"]:
            net_of[(inst, pin)] = net
    port_net = {pin: net for net, data in design["nets"].items() for inst, pin in data["pins"] if inst == "PIN"}

    def passes(inst):
        master = design["components"].get(inst, {}).get("master", "")
        return master.startswith(("BUF", "HB", "INV", "CKINV"))

    def reached(net, wanted):
        """Pins named wanted on net or behind buffers and inverters hanging on it."""
        found, frontier, visited = [], [net], {net}
        while frontier:
            current = frontier.pop()
            for inst, pin in readers.get(current, []):
                if pin == wanted:
                    found.append((inst, current))
                elif pin == "D" and design["components"].get(inst, {}).get("master", "").startswith("DLL"):
                    # lockup latch between two clock branches
                    out = net_of.get((inst, "Q"))
                    if out and out not in visited:
                        visited.add(out)
                        frontier.append(out)
                elif pin == "A" and passes(inst):
                    out = net_of.get((inst, "Y"))
                    if out and out not in visited:
                        visited.add(out)
                        frontier.append(out)
        return found, visited

    seen = set()
    lengths = []
    for chain in range(first_chain, first_chain + chains):
        net = port_net.get(f"scan_in[{chain}]")
        if net is None:
            failures.append(("chains", f"scan_in[{chain}] drives nothing"))
            continue
        length = 0
        while True:
            following, visited = reached(net, "SI")
            if len(following) > 1:
                failures.append(("chains", f"chain {chain} forks at net {net}"))
                break
            if not following:
                break
            inst = following[0][0]
            if inst in seen:
                failures.append(("chains", f"chain {chain} meets {inst} twice"))
                break
            seen.add(inst)
            length += 1
            net = net_of.get((inst, "QN"))
            if net is None:
                failures.append(("chains", f"{inst} in chain {chain} has no output"))
                break
        _, visited = reached(net, "SI")
        ends = [n for n in visited
                if any(inst == "PIN" and pin == f"scan_out[{chain}]" for inst, pin in design["nets"][n]["pins"])]
        if not ends:
            failures.append(("chains", f"chain {chain} does not end at scan_out[{chain}]"))
        lengths.append(length)
    missing = scan - seen
    print(f"  {len(lengths)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops, "
          f"{len(missing)} scan flops outside every chain")
    if len(lengths) != chains or missing:
        failures.append(("chains", f"{len(missing)} scan flops in no chain"))
    if lengths and max(lengths) > 1.1 * min(lengths) + 1:
        failures.append(("chains", f"chain lengths {min(lengths)} to {max(lengths)} are unbalanced"))

    enables, tree = reached(port_net.get("scan_en"), "SE")
    on_tree = {inst for inst, _ in enables}
    loose = [inst for inst in scan if inst not in on_tree]
    print(f"  scan_en reaches {len(on_tree)} scan flops over {len(tree)} nets")
    if loose:
        failures.append(("chains", f"{len(loose)} scan flops whose SE is not on the scan_en buffer tree"))


def centre(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component["x"] + width / 2, component["y"] + height / 2


def pin_nets(design):
    return {(inst, pin): net for net, data in design["nets"].items() for inst, pin in data["pins"]}


def spare_clusters(design):
    clusters = {}
    for name, component in design["components"].items():
        match = SPARE.fullmatch(name)
        if match:
            clusters.setdefault(f"spare_c{match.group(1)}", {})[name] = component
    return clusters


def check_spare_cells(design, clusters, directions, mix_text, failures, used=None):
    used = used or {}
    mix = {}
    for entry in mix_text.split():
        cell, count = entry.split(":")
        mix[cell] = int(count)
    components = design["components"]

    # mix and flavour
    for cluster, members in sorted(clusters.items()):
        held = {}
        for name, component in members.items():
            cell = re.sub(r"_ASAP7_75t_\w+$", "", component["master"])
            held[cell] = held.get(cell, 0) + 1
            if not re.search(r"_ASAP7_75t_(L|R)$", component["master"]):
                failures.append(("spares", f"{name} is {component['master']}, where spares take LVT or RVT cells"))
        for cell in sorted(set(mix) | set(held)):
            if held.get(cell, 0) != mix.get(cell, 0):
                failures.append(("spares", f"{cluster} holds {held.get(cell, 0)} {cell}, "
                                 f"the mix asks for {mix.get(cell, 0)}"))

    # nets around the spares
    net_of = pin_nets(design)
    nets = design["nets"]

    def master_of(inst):
        return components.get(inst, {}).get("master", "")

    def direction(inst, pin):
        return directions.get(master_of(inst), {}).get(pin, "")

    def fan_out(net):
        found, frontier = {net}, [net]
        while frontier:
            for inst, pin in nets.get(frontier.pop(), {"pins": []})["pins"]:
                if pin == "A" and re.match(r"(BUF|HB|INV)", master_of(inst)):
                    out = net_of.get((inst, "Y"))
                    if out and out not in found:
                        found.add(out)
                        frontier.append(out)
        return found

    enable = fan_out(net_of[("PIN", "scan_en")]) if ("PIN", "scan_en") in net_of else set()

    # tie nets
    for cluster, members in sorted(clusters.items()):
        for net, tie in ((f"{cluster}_low", "TIELO"), (f"{cluster}_high", "TIEHI")):
            if net not in nets:
                failures.append(("spares", f"{cluster} has no net {net}"))
                continue
            drivers = [(inst, pin) for inst, pin in nets[net]["pins"]
                       if inst == "PIN" or direction(inst, pin) != "INPUT"]
            if len(drivers) != 1 or drivers[0][0] not in members or not master_of(drivers[0][0]).startswith(tie):
                sources = " ".join(f"{inst} {pin}" for inst, pin in drivers) or "nothing"
                failures.append(("spares", f"{net} is driven by {sources}, not by the cluster's own {tie}"))
            strangers = [f"{inst} {pin}" for inst, pin in nets[net]["pins"]
                         if (inst, pin) not in drivers and inst not in members]
            if strangers:
                failures.append(("spares", f"{net} reaches {strangers[0]}, outside its cluster"))

    # cell pins
    for cluster, members in sorted(clusters.items()):
        ties = (f"{cluster}_low", f"{cluster}_high")
        for name, component in sorted(members.items()):
            master = component["master"]
            if master not in directions:
                raise CheckError(f"cell {master} of {name} not in the LEF files")
            if master.startswith(("TIELO", "TIEHI")):
                continue
            if master.startswith("SDF"):
                data = net_of.get((name, "D"))
                if name in used:
                    if data is None or TIE_NET.fullmatch(data):
                        failures.append(("spares", f"{name} is listed as used, but its D is {data or 'open'}"))
                elif data != ties[0]:
                    failures.append(("spares", f"{name} D is not tied low ({data or 'open'})"))
                if net_of.get((name, "SE")) not in enable:
                    failures.append(("spares", f"{name} SE is off the scan_en tree"))
                clock = net_of.get((name, "CLK"))
                if (clock is None or TIE_NET.fullmatch(clock) or not any(
                        inst == "PIN" or direction(inst, pin) == "OUTPUT" for inst, pin in nets[clock]["pins"])):
                    failures.append(("spares", f"{name} CLK is on no driven clock net ({clock or 'open'})"))
                scan_in = net_of.get((name, "SI"))
                if scan_in is None or TIE_NET.fullmatch(scan_in):
                    failures.append(("spares", f"{name} SI is off the scan chains ({scan_in or 'open'})"))
                scan_out = net_of.get((name, "QN"))
                if scan_out is None or len(nets[scan_out]["pins"]) < 2:
                    failures.append(("spares", f"{name} QN drives nothing, off the scan chains"))
                    continue
                # Hold buffers may stand on a chain link after the tree. A
                # used flop's QN also drives its new loads, and must still
                # reach the next scan input.
                links = [(scan_out, (name, "QN"))]
                on_chain = False
                while links:
                    link, source = links.pop()
                    for inst, pin in nets[link]["pins"]:
                        reader = master_of(inst)
                        if (inst, pin) == source:
                            continue
                        if (inst == "PIN" and pin.startswith("scan_out") or pin == "SI" and reader.startswith("SDF")
                                or pin == "D" and reader.startswith("DLL")):
                            on_chain = True
                            continue
                        if pin == "A" and reader.startswith(("BUF", "HB")) and net_of.get((inst, "Y")) \
                                and not SPARE.fullmatch(inst):
                            links.append((net_of[(inst, "Y")], (inst, "Y")))
                            continue
                        if name not in used:
                            failures.append(("spares", f"{name} QN reaches {inst} {pin}, off the scan chain"))
                if not on_chain:
                    failures.append(("spares", f"{name} QN reaches no scan input, off the scan chains"))
                continue
            if name in used:
                for pin, way in directions[master].items():
                    net = net_of.get((name, pin))
                    if way == "INPUT" and (net is None or net in ties):
                        failures.append(("spares", f"{name} is listed as used, but its {pin} is {net or 'open'}"))
                    elif way == "OUTPUT" and (net is None or len(nets[net]["pins"]) < 2):
                        failures.append(("spares", f"{name} is listed as used, but its {pin} drives nothing"))
                continue
            for pin, way in directions[master].items():
                net = net_of.get((name, pin))
                if way == "INPUT" and net not in ties:
                    failures.append(("spares", f"{name} {pin} is not tied ({net or 'open'})"))
                elif way == "OUTPUT" and net and len(nets[net]["pins"]) > 1:
                    failures.append(("spares", f"{name} output {pin} drives {net}, a net with loads"))


def read_used_spares(path, design, failures):
    """Spares that a metal change took, as its edit lists them: name, cell."""
    used = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) not in (2, 3) or not SPARE.fullmatch(fields[0]):
            raise CheckError(f"{path}: cannot read line: {line}")
        used[fields[0]] = fields[1]
        master = design["components"].get(fields[0], {}).get("master")
        if master != fields[1]:
            failures.append(("spares", f"{fields[0]} is listed as {fields[1]}, the layout has {master or 'no such cell'}"))
    if not used:
        raise CheckError(f"{path} lists no spare")
    print(f"  {len(used)} spares listed as used in {path}")
    return used


def report_spares_left(clusters, used):
    print("  spares left, by cluster:")
    for cluster, members in sorted(clusters.items()):
        left = {}
        for name, component in members.items():
            cell = re.sub(r"_ASAP7_75t_\w+$", "", component["master"])
            if name not in used and not cell.startswith(("TIELO", "TIEHI")):
                left[cell] = left.get(cell, 0) + 1
        taken = sum(1 for name in members if name in used)
        print(f"    {cluster}: {taken} taken; left " + " ".join(f"{cell}:{count}" for cell, count in sorted(left.items())))


def check_spare_places(design, clusters, sizes, classes, settings, failures):
    components = design["components"]

    # cluster middles
    middles = {}
    for cluster, members in sorted(clusters.items()):
        points = [centre(c, sizes) for c in members.values() if c["status"] != "UNPLACED"]
        if len(points) < len(members):
            failures.append(("spares", f"{cluster} has unplaced cells"))
        if points:
            middles[cluster] = (statistics.fmean(p[0] for p in points), statistics.fmean(p[1] for p in points))
    expected = 0

    # grid reach
    grid = settings.get("SPARE_GRID", "").split()
    if grid:
        columns, lines = int(grid[0]), int(grid[1])
        expected += columns * lines
        if "SPARE_REACH" not in settings:
            failures.append(("spares", "SPARE_GRID is set without SPARE_REACH"))
        else:
            reach = float(settings["SPARE_REACH"])
            points = list(middles.values())
            far = logic = 0
            worst = 0.0
            for name, component in components.items():
                kind = classes.get(component["master"], "")
                if (SPARE.fullmatch(name) or component["status"] == "UNPLACED" or not kind.startswith("CORE")
                        or kind in ("CORE WELLTAP", "CORE SPACER")):
                    continue
                x, y = centre(component, sizes)
                nearest = math.sqrt(min((x - mx) ** 2 + (y - my) ** 2 for mx, my in points))
                logic += 1
                worst = max(worst, nearest)
                if nearest > reach:
                    far += 1
            print(f"  grid {columns} x {lines}: {logic} core cells, the farthest {worst:.1f} um from a cluster "
                  f"(reach {reach} um)")
            if far:
                failures.append(("spares", f"{far} core cells lie beyond {reach} um of every cluster, "
                                 f"the farthest {worst:.1f} um"))

    # unit reach
    units = settings.get("SPARE_UNITS", "").split()
    missing = [name for name in ("SPARE_UNIT_REACH", "SPARE_UNIT_GATES", "SPARE_UNIT_FLOPS") if name not in settings]
    if units:
        expected += int(settings.get("SPARE_UNIT_CLUSTERS", "2")) * len(units)
        if missing:
            failures.append(("spares", f"SPARE_UNITS is set without {' '.join(missing)}"))
            units = []
    for unit in units:
        reach = float(settings["SPARE_UNIT_REACH"])
        registers = [centre(c, sizes) for name, c in components.items() if name.startswith(unit + ".")
                     and re.match(r"(DFF|SDF)", c["master"]) and c["status"] != "UNPLACED"]
        if not registers:
            failures.append(("spares", f"{unit} has no placed registers"))
            continue
        mx = statistics.median(p[0] for p in registers)
        my = statistics.median(p[1] for p in registers)
        gates = flops = 0
        for members in clusters.values():
            for component in members.values():
                if component["status"] == "UNPLACED" or component["master"].startswith(("TIELO", "TIEHI")):
                    continue
                x, y = centre(component, sizes)
                if math.hypot(x - mx, y - my) <= reach:
                    if component["master"].startswith("SDF"):
                        flops += 1
                    else:
                        gates += 1
        print(f"  {unit}: {gates} spare gates and {flops} spare flops within {reach} um of ({mx:.1f}, {my:.1f})")
        if gates < int(settings["SPARE_UNIT_GATES"]) or flops < int(settings["SPARE_UNIT_FLOPS"]):
            failures.append(("spares", f"{unit} has {gates} spare gates and {flops} spare flops within {reach} um "
                             f"of its registers, at least {settings['SPARE_UNIT_GATES']} and "
                             f"{settings['SPARE_UNIT_FLOPS']} wanted"))

    # strips around the macro row
    strips = settings.get("SPARE_STRIPS", "").split()
    if strips:
        row_master = settings.get("SPARE_ROW_MASTER", "cpr_tile")
        boxes = []
        for component in components.values():
            if component["master"] == row_master and component["status"] != "UNPLACED":
                width, height = sizes[row_master]
                boxes.append((component["x"], component["y"], component["x"] + width, component["y"] + height))
        if not boxes:
            failures.append(("spares", f"no {row_master} placed, so the strips have no row"))
            strips = []
        else:
            x0, y0 = min(b[0] for b in boxes), min(b[1] for b in boxes)
            x1, y1 = max(b[2] for b in boxes), max(b[3] for b in boxes)
        for strip, count in zip(strips[::2], strips[1::2]):
            expected += int(count)
            inside = {
                "south": lambda x, y: y < y0 and x0 <= x <= x1,
                "north": lambda x, y: y > y1 and x0 <= x <= x1,
                "west": lambda x, y: x < x0,
                "east": lambda x, y: x > x1,
            }.get(strip)
            if inside is None:
                failures.append(("spares", f"unknown strip {strip} in SPARE_STRIPS"))
                continue
            held = sum(1 for x, y in middles.values() if inside(x, y))
            print(f"  {strip} strip: {held} cluster middles, at least {count}")
            if held < int(count):
                failures.append(("spares", f"the {strip} strip holds {held} cluster middles, at least {count} wanted"))

    # cluster count
    print(f"  {len(clusters)} clusters, the settings give {expected}")
    if len(clusters) != expected:
        failures.append(("spares", f"{len(clusters)} clusters, the settings give {expected}"))


def check_revision(design, sizes, field, failures):
    components = design["components"]
    net_of = pin_nets(design)
    value = pairs = 0
    for bit in range(REVISION_BITS):
        high_name, low_name = f"{field}.g_bit[{bit}].u_high", f"{field}.g_bit[{bit}].u_low"
        high, low = components.get(high_name), components.get(low_name)
        if (not high or not low or not high["master"].startswith("TIEHIx1_")
                or not low["master"].startswith("TIELOx1_")):
            failures.append(("revision", f"bit {bit} has no TIEHIx1 and TIELOx1 pair"))
            continue
        if "UNPLACED" in (high["status"], low["status"]):
            failures.append(("revision", f"bit {bit} has unplaced tie cells"))
            continue
        pairs += 1

        # side by side
        if abs(high["y"] - low["y"]) > 1e-3:
            failures.append(("revision", f"bit {bit}: its tie cells stand in different rows, "
                             f"{abs(high['y'] - low['y']):.3f} um apart"))
        else:
            gap = (max(high["x"], low["x"])
                   - min(high["x"] + sizes[high["master"]][0], low["x"] + sizes[low["master"]][0]))
            if gap > REVISION_GAP + 1e-6:
                failures.append(("revision", f"bit {bit}: its tie cells stand {gap:.3f} um apart, "
                                 f"at most {REVISION_GAP} um allowed"))

        # one output in use
        loads = []
        for inst, pin in ((high_name, "H"), (low_name, "L")):
            net = net_of.get((inst, pin))
            loads.append(len(design["nets"][net]["pins"]) - 1 if net else 0)
        if (loads[0] > 0) == (loads[1] > 0):
            which = "both" if loads[0] else "neither"
            failures.append(("revision", f"bit {bit}: {which} of its tie cells drive loads"))
        elif loads[0]:
            value |= 1 << bit
    print(f"  {pairs} of {REVISION_BITS} bits with a tie pair, value 0x{value:02x}")


def check_layers(design, settings, limits, failures):
    top_layer = limits.get("routing", {}).get("top_layer")
    supply_layer = limits.get("routing", {}).get("top_supply_layer", top_layer)
    if top_layer is None:
        raise CheckError("the limits file gives no [routing] top_layer")
    rank = LAYER_ORDER.index
    low, high = settings["MIN_ROUTING_LAYER"], settings["MAX_ROUTING_LAYER"]
    print(f"  signal layers {low}-{high}, limit {top_layer}; supply limit {supply_layer}")
    if rank(high) > rank(top_layer):
        failures.append(("layers", f"MAX_ROUTING_LAYER {high} is above the limit {top_layer}"))
    for name, pin in design["pins"].items():
        if not pin["special"] and pin.get("placed") and not rank(low) <= rank(pin["layer"]) <= rank(high):
            failures.append(("layers", f"pin {name} on {pin['layer']} lies outside {low}-{high}"))
    for layer in design["special_layers"]:
        if rank(layer) > rank(supply_layer):
            failures.append(("layers", f"supply wires on {layer}, above {supply_layer}"))
    for name, net in design["nets"].items():
        for layer in net["layers"]:
            if layer in LAYER_ORDER and rank(layer) > rank(top_layer):
                failures.append(("layers", f"net {name} routed on {layer}, above {top_layer}"))
                break
    for layer in LAYER_ORDER[rank(low):rank(high) + 1]:
        if layer not in design["tracks"]:
            failures.append(("layers", f"no tracks on {layer}"))


def run_checks(args, def_path):
    failures = []
    settings = read_settings(args.settings)
    sizes, classes, sites = read_lef_sizes(args.lef.split())
    rules = read_rules(args.rules)
    limits = tomllib.loads(Path(args.limits).read_text())
    print(f"reading {def_path}")
    design = read_def(def_path)
    steps = [
        ("outline", lambda: check_outline(design, settings, failures)),
    ]
    # Utilization is the floorplan's figure; repair, the tree and hold
    # buffers raise it afterwards, so the filled layout is not held to it.
    if args.final:
        print("check utilization: not judged on the filled layout")
    else:
        steps.append(("utilization", lambda: check_utilization(design, sizes, sites, classes, args.util_target,
                                                                 args.util_tolerance, failures)))
    for name, step in steps:
        print(f"check {name}")
        step()
    print("check keep-outs")
    macros = check_keepouts(design, sizes, classes, args.halo, failures)
    print("check macros")
    check_macros(design, macros, args.macro_orients.split(), failures)
    print("check flavours")
    check_flavours(design, float(settings["SLVT_SHARE_MAX"]), failures)
    print("check pins")
    check_pins(design, rules, failures)
    print("check chains")
    check_chains(design, args.chains, args.first_chain, failures)
    print("check layers")
    check_layers(design, settings, limits, failures)
    if args.spare_mix:
        print("check spares")
        clusters = spare_clusters(design)
        print(f"  {len(clusters)} clusters of {sum(len(c) for c in clusters.values())} cells, mix {args.spare_mix}")
        if clusters:
            used = read_used_spares(args.used_spares, design, failures) if args.used_spares else {}
            check_spare_cells(design, clusters, read_lef_pins(args.lef.split()), args.spare_mix, failures, used)
            check_spare_places(design, clusters, sizes, classes, settings, failures)
            if args.used_spares:
                report_spares_left(clusters, used)
        else:
            failures.append(("spares", "no spare cells, though a spare mix is given"))
    if args.revision:
        print("check revision")
        check_revision(design, sizes, args.revision, failures)
    return failures


def mutate(text, mutation, distance=0.0, field="", skip=()):
    nets = section(text, "NETS")
    if mutation == "pin off its track":
        changed = re.sub(r"(- eb_sum1_out\[0\] [^;]*?(?:PLACED|FIXED) \( -?\d+ )(-?\d+)",
                         lambda m: m.group(1) + str(int(m.group(2)) + 96), text, count=1)
    elif mutation == "broken chain":
        changed = re.sub(r"\( (\S+) SI \)", "", text, count=1)
    elif mutation == "clock off the middle":
        changed = re.sub(r"(- clk [^;]*?(?:PLACED|FIXED) \( )(-?\d+)",
                         lambda m: m.group(1) + str(int(m.group(2)) + 5000), text, count=1)
    elif mutation == "outline":
        changed = re.sub(r"^DIEAREA \( 0 0 \) \( (\d+)", lambda m: f"DIEAREA ( 0 0 ) ( {int(m.group(1)) + 432}",
                         text, count=1, flags=re.M)
    elif mutation == "spare cell missing":
        name = re.search(r"^ *- (spare_c\d\d_\d+) (?!TIE)\S+ ", text, re.M).group(1)
        changed = re.sub(rf"^ *- {name} [^;]*;\n", "", text, count=1, flags=re.M)
        changed = re.sub(rf" \( {name} \S+ \)", "", changed)
    elif mutation == "spare output with a load":
        # The load is taken off a flop's data input, which no other check follows.
        name = next(m.group(1) for m in re.finditer(r"^ *- (spare_c\d\d_\d+) (?:INV|BUF)\S+ ", text, re.M)
                    if m.group(1) not in skip)
        load = re.search(r" \( ((?!spare_|scan_)[^\s()]+) D \)", nets).group(0)
        changed = text.replace(load, "", 1)
        changed = changed.replace("\nEND NETS", f"\n    - {name}_out ( {name} Y ){load} ;\nEND NETS", 1)
    elif mutation == "spare cell in SLVT":
        changed = re.sub(r"^( *- spare_c\d\d_\d+ \S+_ASAP7_75t_)L ", r"\1SL ", text, count=1, flags=re.M)
    elif mutation == "spare input untied":
        tie = re.search(r"^ *- spare_c\d\d_low [^;]*", nets, re.M).group(0)
        pin = re.search(r" \( spare_c\d\d_\d+ (?!D |L )\S+ \)", tie).group(0)
        changed = text.replace(tie, tie.replace(pin, "", 1), 1)
        other = re.search(r"^ *- (?!spare_)\S+", section(changed, "NETS"), re.M).group(0)
        changed = changed.replace("\n" + other, "\n" + other + pin, 1)
    elif mutation == "spare cluster moved away":
        scale = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
        width = int(re.search(r"^DIEAREA \( -?\d+ -?\d+ \) \( (-?\d+)", text, re.M).group(1))
        place = r"(^ *- spare_c00_\d+ \S+ \+ (?:PLACED|FIXED) \( )(-?\d+)"
        xs = [int(x) for _, x in re.findall(place, text, re.M)]
        shift = int(distance * scale) * (1 if xs and sum(xs) / len(xs) < width / 2 else -1)
        changed = re.sub(place, lambda m: m.group(1) + str(int(m.group(2)) + shift), text, flags=re.M)
    elif mutation == "revision pair apart":
        scale = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
        escaped = r"\\?\.".join(re.escape(part) for part in field.split("."))
        changed = re.sub(rf"(- {escaped}\\?\.g_bit\\?\[0\\?\]\\?\.u_low \S+ \+ (?:PLACED|FIXED) \( )(-?\d+)",
                         lambda m: m.group(1) + str(int(m.group(2)) + 4 * scale), text, count=1)
    else:
        raise CheckError(mutation)
    if changed == text:
        raise CheckError(f"self-test: the mutation '{mutation}' changed nothing")
    return changed


def selftest(args):
    text = Path(args.def_file).read_text()
    expected = {}
    if re.search(r"^ *- eb_sum1_out\[0\] ", text, re.M):
        expected["pin off its track"] = ("offsets", "")
    expected.update({"broken chain": ("chains", ""), "clock off the middle": ("offsets", ""),
                     "outline": ("outline", "")})

    # spare and revision mutations
    settings = read_settings(args.settings)
    if args.spare_mix:
        expected.update({
            "spare cell missing": ("spares", "the mix asks"),
            "spare output with a load": ("spares", "output"),
            "spare cell in SLVT": ("spares", "LVT or RVT"),
            "spare input untied": ("spares", "not tied"),
            "spare cluster moved away": ("spares", "beyond|within"),
        })
    if args.revision:
        expected["revision pair apart"] = ("revision", "apart")
    distance = 3 * float(settings.get("SPARE_REACH") or settings.get("SPARE_UNIT_REACH") or 30)

    # mutations of a metal change's list of used spares
    lists = {}
    taken = set()
    if args.used_spares:
        listed = Path(args.used_spares).read_text().splitlines()
        used = [line for line in listed if SPARE.match(line)]
        taken = {line.split()[0] for line in used}
        free = next(m.group(0) for m in re.finditer(r"^ *- (spare_c\d\d_\d+) (?!TIE)(\S+) ", text, re.M)
                    if m.group(1) not in taken)
        lists["unused spare listed"] = ("spares", "listed as used", listed + [" ".join(free.split()[1:3])])
        lists["used spare not listed"] = ("spares", "not tied|off the scan chain", [l for l in listed if l != used[0]])
        for mutation, (kind, pattern, _) in lists.items():
            expected[mutation] = (kind, pattern)

    base = {kind for kind, _ in run_checks(args, args.def_file)}
    missed = 0
    with tempfile.TemporaryDirectory() as folder:
        for mutation, (kind, pattern) in expected.items():
            print(f"self-test: {mutation}")
            if mutation in lists:
                path = Path(folder) / "used_spares.txt"
                path.write_text("\n".join(lists[mutation][2]) + "\n")
                found = run_checks(argparse.Namespace(**dict(vars(args), used_spares=str(path))), args.def_file)
            else:
                path = Path(folder) / "mutated.def"
                path.write_text(mutate(text, mutation, distance, args.revision, taken))
                found = run_checks(args, path)
            matching = [m for k, m in found if k == kind and re.search(pattern, m)]
            if matching and kind not in base:
                print(f"self-test: {mutation}: caught by {kind} ({matching[0]})")
            elif kind in base:
                print(f"self-test: {mutation}: {kind} fails on the clean input too, so this proves nothing")
                missed += 1
            else:
                print(f"self-test: {mutation}: NOT caught")
                missed += 1
    print(f"self-test: {len(expected) - missed} passed, {missed} failed")
    return 1 if missed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True, help="LEF files, blank-separated")
    parser.add_argument("--rules", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--util-target", type=float, required=True)
    parser.add_argument("--util-tolerance", type=float, required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--first-chain", type=int, default=0)
    parser.add_argument("--halo", type=float, default=0.0)
    parser.add_argument("--macro-orients", default="N FN S FS")
    parser.add_argument("--spare-mix", default="", help="cluster mix, such as INVx2:2 BUFx2:1")
    parser.add_argument("--revision", default="", help="instance of the revision field")
    parser.add_argument("--final", action="store_true", help="the layout is filled: leave out utilization")
    parser.add_argument("--used-spares", default="", help="spares that a metal change took, as its edit lists them")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    try:
        if args.selftest:
            return selftest(args)
        failures = run_checks(args, args.def_file)
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f"check_floorplan: cannot check: {error}")
        return 2
    for kind, message in failures:
        print(f"FAIL {kind}: {message}")
    kinds = {"outline", "utilization", "keepouts", "macros", "flavours", "pins", "offsets", "chains", "layers"}
    kinds |= {kind for kind, given in (("spares", args.spare_mix), ("revision", args.revision)) if given}
    if args.final:
        kinds.discard("utilization")
    failed = {kind for kind, _ in failures}
    print(f"{len(kinds - failed)} passed, {len(failed)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
