#!/usr/bin/env python3
"""Flat timing and pin offsets between the tiles."""

import argparse
import re
import sys
from pathlib import Path

from check_clock_tree import drop_spef_net, unannotated_caught
from flat_views import CHECKS, ROOT, CheckError, flat_settings, make_value, run_session, scale_spef_net

MIDDLE_REGISTERS = ("u_eb_wrap.", "u_wb_wrap.")
# Kinds of path that each mode must find.
EXPECTED_KINDS = {
    "func": ("abutting exchange", "second neighbor", "wrap segment"),
    "shift": ("scan link",),
}
ORIENTS = ("N", "S", "FN", "FS")


# pin offsets

def read_facing(path):
    pairs = []
    for line in Path(path).read_text().splitlines():
        words = line.split("#")[0].split()
        if words and words[0] == "facing":
            if len(words) != 3:
                raise CheckError(f"{path}: unparsed rule: {line}")
            pairs.append((words[1], words[2]))
    if not pairs:
        raise CheckError(f"{path} has no facing rules")
    return pairs


def read_macro_pins(path, macro):
    """Pin shapes of one LEF macro, as {pin: [(layer, x0, y0, x1, y1)]}, and its size."""
    text = Path(path).read_text()
    body = re.search(rf"^MACRO {re.escape(macro)}\s*$(.*?)^END {re.escape(macro)}\s*$", text, re.M | re.S)
    if not body:
        raise CheckError(f"no macro {macro} in {path}")
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body.group(1), re.M)
    if not size:
        raise CheckError(f"macro {macro} in {path} has no SIZE")
    pins = {}
    for pin in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body.group(1), re.M | re.S):
        shapes, layer = [], None
        for line in pin.group(2).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None or len(words) < 6:
                    raise CheckError(f"unparsed shape of pin {pin.group(1)}: {line.strip()}")
                shapes.append((layer, *map(float, words[1:5])))
        pins[pin.group(1)] = shapes
    return pins, (float(size.group(1)), float(size.group(2)))


def read_placements(path, macro):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise CheckError(f"{path} has no UNITS")
    placements = {}
    pattern = rf"^\s*- (\S+) {re.escape(macro)}\b[^;]*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)"
    for name, x, y, orient in re.findall(pattern, text, re.M):
        placements[name.replace("\\", "")] = (int(x), int(y), orient)
    if not placements:
        raise CheckError(f"no placed instance of {macro} in {path}")
    return placements, int(units.group(1))


def placed_pin(shapes, placement, size, scale):
    """Layer and y centre, in database units, of a pin's one shape as placed."""
    _, y, orient = placement
    if orient not in ORIENTS:
        raise CheckError(f"orientation {orient} is not handled")
    if len(shapes) != 1:
        raise CheckError(f"a pin with {len(shapes)} shapes is not handled")
    layer, _, y0, _, y1 = shapes[0]
    low, high = (size[1] - y1, size[1] - y0) if orient in ("S", "FS") else (y0, y1)
    return layer, round(y + (low + high) / 2 * scale)


def check_offsets(def_path, lef_path, rules_path, block):
    print(f"pin offsets: {def_path} with {lef_path}")
    pins, size = read_macro_pins(lef_path, block)
    placements, scale = read_placements(def_path, block)
    facing = read_facing(rules_path)
    failures = []

    # Tiles in row order, which must also be the order of their indices.
    row = sorted(placements, key=lambda name: placements[name][0])
    indices = [int(re.search(r"\[(\d+)\]$", name).group(1)) for name in row]
    if indices != sorted(indices):
        failures.append(("order", f"tiles lie in the order {indices} from west to east"))

    # Every pin on the west and east edges must have a facing rule.
    edge = {}
    for name, shapes in pins.items():
        if not shapes:
            raise CheckError(f"pin {name} of {block} has no shape")
        x0, x1 = shapes[0][1], shapes[0][3]
        if x0 <= 1e-6:
            edge[name] = "west"
        elif x1 >= size[0] - 1e-6:
            edge[name] = "east"
    covered = set()
    pairs = []
    for west, east in facing:
        for name in edge:
            base = re.sub(r"\[\d+\]$", "", name)
            if base == east and edge[name] == "east":
                partner = west + name[len(east):]
                if edge.get(partner) != "west":
                    failures.append((name, f"{name} has no west pin {partner} facing it"))
                    continue
                pairs.append((name, partner))
                covered.update((name, partner))
    for name in sorted(set(edge) - covered):
        failures.append((name, f"{edge[name]} edge pin {name} has no facing rule"))
    print(f"  {len(pairs)} facing pairs over {len(row) - 1} channels")

    worst, counted = 0, 0
    for west_tile, east_tile in zip(row, row[1:]):
        for east_pin, west_pin in pairs:
            layer_a, y_a = placed_pin(pins[east_pin], placements[west_tile], size, scale)
            layer_b, y_b = placed_pin(pins[west_pin], placements[east_tile], size, scale)
            offset = abs(y_a - y_b)
            worst = max(worst, offset)
            counted += 1
            if offset or layer_a != layer_b:
                message = (f"{west_tile}/{east_pin} on {layer_a} and {east_tile}/{west_pin} on {layer_b} "
                           f"are {offset / scale * 1000:.1f} nm apart")
                failures.append(((west_tile, east_pin), message))
    print(f"  {counted} pin pairs, worst offset {worst / scale * 1000:.1f} nm")
    return failures


# timing

def owner(pin):
    match = re.match(r"u_tile\[(\d+)\]/", pin)
    if match:
        return int(match.group(1))
    if pin.startswith(MIDDLE_REGISTERS):
        return "middle"
    return "port" if "/" not in pin else "top"


def classify(mode, start, end):
    """The kind of a path, and whether it runs between tiles or the middle channel."""
    source, target = owner(start), owner(end)
    if "port" in (source, target) or "top" in (source, target):
        return f"{source} to {target}", False
    if mode == "shift":
        return ("scan link" if source != target else "within one tile"), True
    if "middle" in (source, target):
        return ("wrap segment" if source != target else "middle to middle"), True
    distance = abs(source - target)
    return {0: "within one tile", 1: "abutting exchange", 2: "second neighbor"}.get(distance, "farther"), True


def read_paths(path, mode):
    paths = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 6 or words[0] != "path" or words[2] not in ("max", "min"):
            raise CheckError(f"{path}:{number}: unparsed line: {line}")
        corner, delay, slack, start, end = words[1], words[2], float(words[3]), words[4], words[5]
        paths.append((corner, delay, slack, start, end, *classify(mode, start, end)))
    return paths


def judge_paths(mode, paths, corners):
    failures = []
    worst = {}
    for corner in corners:
        for delay, check in (("max", "setup"), ("min", "hold")):
            chosen = [p for p in paths if p[0] == corner and p[1] == delay]
            print(f"{mode} {corner} {check}: {len(chosen)} paths")
            kinds = sorted({p[5] for p in chosen})
            for kind in EXPECTED_KINDS[mode]:
                if kind not in kinds:
                    failures.append(((mode, corner, check, kind), f"{mode} {corner} {check}: no {kind} path found"))
            for kind in kinds:
                members = sorted(p for p in chosen if p[5] == kind)
                first = min(members, key=lambda p: p[2])
                judged = first[6]
                label = "" if judged else " (not between tiles, not judged)"
                print(f"  {kind}: {len(members)} paths, worst {first[2]:.1f} ps, {first[3]} to {first[4]}{label}")
                if judged:
                    negative = [p for p in members if p[2] < 0]
                    if negative:
                        failures.append(((mode, corner, check, kind),
                                         f"{mode} {corner} {check}: {len(negative)} {kind} paths with negative "
                                         f"slack, worst {first[2]:.1f} ps from {first[3]} to {first[4]}"))
                    key = (corner, check)
                    if key not in worst or first[2] < worst[key][0]:
                        worst[key] = (first[2], mode, first[3], first[4])
    return failures, worst


def run_mode(mode, settings, edge_pins, top_level, timeout, tag):
    work = CHECKS / "flat_timing"
    result = work / f"{tag}.txt"
    result.unlink(missing_ok=True)
    print(f"flat session, {mode} mode ({tag})")
    run_session(top_level, ROOT / "scripts" / "tile_paths.tcl", work / f"{tag}.log",
                dict(settings, FLAT_RESULT=str(result), FLAT_EDGE_PINS=" ".join(edge_pins), SIGNOFF_MODE=mode),
                timeout)
    if not result.is_file():
        raise CheckError(f"the session wrote no {result}")
    return read_paths(result, mode)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-level", default="louvar_cpr")
    parser.add_argument("--tile-db", default="auto",
                        help="tile database, or auto for the newest stage from the clock tree on")
    parser.add_argument("--top-db", default="auto",
                        help="top database, or auto for the newest stage from the clock tree on")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for each tool session")
    parser.add_argument("--selftest", action="store_true",
                        help="also check a top with one tile moved by a database unit, a slowed channel net "
                        "and a loaded net without parasitics")
    args = parser.parse_args()

    corners = ["ss", "ff"]
    work = CHECKS / "flat_timing"
    work.mkdir(parents=True, exist_ok=True)
    failures, selftest = [], []
    try:
        settings, views = flat_settings(args.top_level, (args.tile_db, args.top_db), corners, "func", args.timeout)
        block = views["block"]["top"]
        rules = make_value("PIN_RULES", block)
        lefs = make_value("LEFS", args.top_level).split()
        lef = next((lef for lef in lefs if Path(lef).name == f"{block}.lef"), None)
        if lef is None:
            raise CheckError(f"no {block}.lef among the LEFS of {args.top_level}")
        top_def = views["top"]["database"].with_suffix(".def")
        failures += check_offsets(top_def, ROOT / lef, ROOT / rules, block)

        facing = read_facing(ROOT / rules)
        bases = sorted({name for pair in facing for name in pair})
        edge_pins = {"func": [f"{b}*" for b in bases if not b.startswith("scan_")],
                     "shift": [f"{b}*" for b in bases if b.startswith("scan_")]}
        worst = {}
        for mode in ("func", "shift"):
            mode_settings = dict(settings, FLAT_SDC=make_value(f"SDC_{mode.upper()}", args.top_level))
            paths = run_mode(mode, mode_settings, edge_pins[mode], args.top_level, args.timeout, mode)
            found, mode_worst = judge_paths(mode, paths, corners)
            failures += found
            for key, value in mode_worst.items():
                if key not in worst or value[0] < worst[key][0]:
                    worst[key] = value

        if args.selftest:
            moved = work / "selftest_top.def"
            text = top_def.read_text()
            changed = re.sub(r"(- u_tile\\\[3\\\] \S+ \+ (?:FIXED|PLACED) \( -?\d+ )(-?\d+)",
                             lambda m: m.group(1) + str(int(m.group(2)) + 1), text, count=1)
            if changed == text:
                raise CheckError("self-test: u_tile[3] not found in the top DEF")
            moved.write_text(changed)
            print("self-test: u_tile[3] one database unit north")
            selftest.append(("moved tile", check_offsets(moved, ROOT / lef, ROOT / rules, block)))

            slow = work / "selftest_top.spef"
            net = scale_spef_net(Path(settings["FLAT_TOP_SPEF"]), slow, 500.0,
                                 lambda name, body: re.search(r"^\*I \S+:eb_sum1_out\[0\] O", body, re.M))
            print(f"self-test: channel net {net} takes 500 times its wire load")
            paths = run_mode("func", dict(settings, FLAT_TOP_SPEF=str(slow)), edge_pins["func"],
                             args.top_level, args.timeout, "selftest")
            selftest.append(("slow channel", judge_paths("func", paths, corners)[0]))

            # A loaded net of the top without parasitics must stop the session.
            bare = work / "selftest_unannotated.spef"
            net, driver = drop_spef_net(Path(settings["FLAT_TOP_SPEF"]), bare,
                                        lambda name, body: re.search(r"^\*I \S+ I ", body, re.M))
            print(f"self-test: top net {net} left out of the parasitics, driven by {driver}")
            print("flat session, func mode (selftest_unannotated)")
            line = unannotated_caught(
                args.top_level, ROOT / "scripts" / "tile_paths.tcl", work / "selftest_unannotated.log",
                dict(settings, FLAT_TOP_SPEF=str(bare), FLAT_RESULT=str(work / "selftest_unannotated.txt"),
                     FLAT_EDGE_PINS=" ".join(edge_pins["func"]), SIGNOFF_MODE="func"), args.timeout, driver)
            selftest.append(("unannotated driver", [(("unannotated", driver), line)] if line else []))
    except (CheckError, OSError, ValueError) as error:
        print(f"flat_timing: cannot check: {error}")
        print("FAIL")
        return 2

    print("worst tile-to-tile slack")
    print(f"  {'corner':6} {'check':6} {'slack ps':>9}  mode   path")
    for (corner, check), (slack, mode, start, end) in sorted(worst.items()):
        print(f"  {corner:6} {check:6} {slack:9.1f}  {mode:6} {start} to {end}")
    for _, message in failures:
        print(f"FAIL {message}")
    status = 1 if failures else 0
    clean = {key for key, _ in failures}
    for name, found in selftest:
        new = [message for key, message in found if key not in clean]
        if new:
            print(f"self-test: {name} caught ({new[0]})")
        else:
            print(f"self-test: {name} NOT caught beyond the failures of the clean run")
            status = 1
    print("FAIL" if status else "PASS")
    return status


if __name__ == "__main__":
    sys.exit(main())
