#!/usr/bin/env python3
"""Tile feed points for the IR-drop run."""

import argparse
import math
import re
import sys
from pathlib import Path

NETS = ("VDD", "VSS")
TILE_LAYER = "M6"
TOP_LAYER = "M7"
FEED_CUT = "V6"

# The top's M7 straps run north-south, so only placements that keep the
# tile's M6 straps east-west are handled.
FLIPS = {"N": (False, False), "FN": (True, False), "S": (True, True), "FS": (False, True)}


class SourceError(Exception):
    pass


class Strap:
    def __init__(self, net, layer, centre, width, low, high):
        self.net, self.layer = net, layer
        self.centre, self.width = centre, width
        self.low, self.high = low, high

    def covers(self, across, along, slack=0.0):
        return (abs(across - self.centre) <= self.width / 2 + slack
                and self.low - slack <= along <= self.high + slack)


class Layout:
    def __init__(self, path):
        self.path = path
        self.design = None
        self.die = None
        self.tiles = []
        self.straps = []
        self.vias = []
        self.via_cuts = {}


def section(lines, name, path):
    start = next((index for index, line in enumerate(lines) if line.startswith(f"{name} ")), None)
    if start is None:
        raise SourceError(f"{path} has no {name} section")
    end = next((index for index in range(start, len(lines)) if lines[index].startswith(f"END {name}")), None)
    if end is None:
        raise SourceError(f"{path}: {name} section has no end")
    return " ".join(lines[start + 1:end])


def read_via_cuts(text, layout):
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-":
            raise SourceError(f"{layout.path}: unparsed via: {statement.strip()[:80]}")
        cuts = set()
        if "LAYERS" in words:
            cuts.add(words[words.index("LAYERS") + 2])
        for index, word in enumerate(words[:-1]):
            if word == "RECT" and words[index + 1].startswith("V"):
                cuts.add(words[index + 1])
        layout.via_cuts[words[1]] = cuts


def read_segment(words, net, layout, scale):
    if len(words) < 2:
        raise SourceError(f"{layout.path}: {net}: unparsed wire: {' '.join(words)}")
    layer, width = words[0], int(words[1]) / scale
    shape, points, via = None, [], None
    index = 2
    while index < len(words):
        word = words[index]
        if word == "+" and index + 2 < len(words) and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
            if words[index + 1] == "SHAPE":
                shape = words[index + 2]
            index += 3
        elif word == "(":
            close = words.index(")", index)
            coordinates = words[index + 1:close]
            if len(coordinates) not in (2, 3):
                raise SourceError(f"{layout.path}: {net}: unparsed point: {' '.join(words[index:close + 1])}")
            previous = points[-1] if points else None
            point = []
            for axis, value in enumerate(coordinates[:2]):
                if value == "*":
                    if previous is None:
                        raise SourceError(f"{layout.path}: {net}: '*' in the first point of a wire")
                    point.append(previous[axis])
                else:
                    point.append(int(value) / scale)
            points.append(tuple(point))
            index = close + 1
        elif word == "+" and index + 1 < len(words) and words[index + 1] in ("RECT", "POLYGON", "VIA"):
            raise SourceError(f"{layout.path}: {net}: {words[index + 1]} shapes are not read")
        elif word == "+":
            # Net options such as USE follow the last wire.
            break
        elif via is None and re.fullmatch(r"[A-Za-z_]\S*", word):
            via = word
            index += 1
        else:
            raise SourceError(f"{layout.path}: {net}: unparsed word {word!r} in: {' '.join(words)[:120]}")

    if via is not None:
        if via not in layout.via_cuts:
            raise SourceError(f"{layout.path}: {net}: via {via} is not in the VIAS section")
        if len(points) != 1:
            raise SourceError(f"{layout.path}: {net}: via {via} with {len(points)} points")
        layout.vias.append((net, via, points[0]))
        return
    if shape != "STRIPE" or len(points) != 2:
        return
    (x1, y1), (x2, y2) = points
    if x1 == x2:
        layout.straps.append(Strap(net, layer, x1, width, min(y1, y2), max(y1, y2)))
    elif y1 == y2:
        layout.straps.append(Strap(net, layer, y1, width, min(x1, x2), max(x1, x2)))
    else:
        raise SourceError(f"{layout.path}: {net}: diagonal stripe on {layer}")


def read_def(path, tile_master=None):
    path = Path(path)
    if not path.is_file():
        raise SourceError(f"{path} does not exist")
    print(f"reading {path}")
    lines = path.read_text().splitlines()
    layout = Layout(path)

    # read the header
    scale, die = None, None
    for line in lines[:200]:
        words = line.split()
        if words[:1] == ["DESIGN"]:
            layout.design = words[1]
        elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            scale = int(words[3])
        elif words[:1] == ["DIEAREA"]:
            die = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            if len(die) != 4:
                raise SourceError(f"{path}: unparsed DIEAREA: {line}")
    if scale is None or die is None or layout.design is None:
        raise SourceError(f"{path}: DESIGN, UNITS or DIEAREA missing")
    layout.die = [number / scale for number in die]

    # read via cut layers
    via_text = section(lines, "VIAS", path) if any(line.startswith("VIAS ") for line in lines) else ""
    read_via_cuts(via_text, layout)

    # find tile instances
    if tile_master:
        for statement in section(lines, "COMPONENTS", path).split(";"):
            match = re.match(r"\s*- (\S+) (\S+)", statement)
            if not match or match.group(2) != tile_master:
                continue
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            if not place:
                raise SourceError(f"{path}: {match.group(1)} is not placed")
            name = match.group(1).replace("\\", "")
            layout.tiles.append((name, int(place.group(1)) / scale, int(place.group(2)) / scale, place.group(3)))

    # read supply wires
    for statement in section(lines, "SPECIALNETS", path).split(";"):
        match = re.match(r"\s*- (\S+)", statement)
        if not match or match.group(1) not in NETS:
            continue
        net = match.group(1)
        pieces = re.split(r"(?:^|\s)(?:\+ )?(?:ROUTED|NEW|FIXED|COVER|SHIELD \S+)\s", statement)
        for piece in pieces[1:]:
            read_segment(piece.split(), net, layout, scale)
    return layout


def straps_of(layout, net, layer):
    return [strap for strap in layout.straps if strap.net == net and strap.layer == layer]


def tile_to_top(point, placement, size):
    x, y = point
    _, origin_x, origin_y, orientation = placement
    flip_x, flip_y = FLIPS[orientation]
    return (origin_x + (size[0] - x if flip_x else x), origin_y + (size[1] - y if flip_y else y))


def top_to_tile(point, placement, size):
    x, y = point
    _, origin_x, origin_y, orientation = placement
    flip_x, flip_y = FLIPS[orientation]
    x, y = x - origin_x, y - origin_y
    return (size[0] - x if flip_x else x, size[1] - y if flip_y else y)


def crossings(tile, top, placement, size, shift):
    points = {}
    for net in NETS:
        found = set()
        for upper in straps_of(top, net, TOP_LAYER):
            for lower in straps_of(tile, net, TILE_LAYER):
                x, _ = top_to_tile((upper.centre + shift, 0.0), placement, size)
                _, strap_y = tile_to_top((x, lower.centre), placement, size)
                if lower.low <= x <= lower.high and upper.low <= strap_y <= upper.high:
                    found.add((round(x, 3), round(lower.centre, 3)))
        points[net] = sorted(found, key=lambda point: (point[1], point[0]))
    return points


def feed_vias(top):
    vias = {net: {} for net in NETS}
    for net, via, (x, y) in top.vias:
        if FEED_CUT in top.via_cuts[via]:
            vias[net].setdefault(int(x), []).append((x, y))
    return vias


def check_points(points, tile, top, placement, size, vias):
    problems = []
    name = placement[0]
    for net in NETS:
        if not points[net]:
            problems.append(f"{name}: no {net} crossing")
        other = [other for other in NETS if other != net]
        for point in points[net]:
            top_point = tile_to_top(point, placement, size)
            label = f"{name} {net} ({point[0]:.3f}, {point[1]:.3f})"
            lower = [strap for strap in straps_of(tile, net, TILE_LAYER) if strap.covers(point[1], point[0])]
            upper = [strap for strap in straps_of(top, net, TOP_LAYER) if strap.covers(*top_point)]
            if not lower:
                problems.append(f"{label} is on no tile {TILE_LAYER} strap of {net}")
            if not upper:
                problems.append(f"{label} is under no top {TOP_LAYER} strap of {net}")
            for wrong in other:
                if any(strap.covers(point[1], point[0]) for strap in straps_of(tile, wrong, TILE_LAYER)) \
                        or any(strap.covers(*top_point) for strap in straps_of(top, wrong, TOP_LAYER)):
                    problems.append(f"{label} touches a strap of {wrong}")
            if not lower or not upper:
                continue

            # A via array is placed by its centre, which lies inside the overlap of both straps.
            half_x, half_y = upper[0].width / 2, lower[0].width / 2
            nearby = [via for column in range(int(top_point[0]) - 1, int(top_point[0]) + 2)
                      for via in vias[net].get(column, [])]
            if not any(abs(x - top_point[0]) <= half_x and abs(y - top_point[1]) <= half_y for x, y in nearby):
                problems.append(f"{label} has no {FEED_CUT} cut of {net} in the top")
    return problems


def farthest(points, size, step):
    columns = {}
    for x, y in points:
        columns.setdefault(x, []).append(y)
    xs = sorted(columns)
    rows = [index * step for index in range(int(size[1] / step) + 1)] + [size[1]]
    worst = (-1.0, None)
    for y in rows:
        heights = [min(abs(y - source_y) for source_y in columns[x]) ** 2 for x in xs]

        # The distance along a row is largest at a die edge or where two
        # columns are equally near.
        candidates = [0.0, size[0]]
        for first in range(len(xs)):
            for second in range(first + 1, len(xs)):
                x1, x2 = xs[first], xs[second]
                middle = (x2 * x2 - x1 * x1 + heights[second] - heights[first]) / (2 * (x2 - x1))
                if 0.0 <= middle <= size[0]:
                    candidates.append(middle)
        for x in candidates:
            distance = min((x - column) ** 2 + height for column, height in zip(xs, heights))
            if distance > worst[0]:
                worst = (distance, (x, y))
    return math.sqrt(worst[0]), worst[1]


def analyse(tile, top, shift, step):
    size = (tile.die[2] - tile.die[0], tile.die[3] - tile.die[1])
    vias = feed_vias(top)
    results = []
    for placement in top.tiles:
        if placement[3] not in FLIPS:
            raise SourceError(f"{placement[0]}: orientation {placement[3]} turns the tile's straps along the top's")
        points = crossings(tile, top, placement, size, shift)
        problems = check_points(points, tile, top, placement, size, vias)
        reach = {net: farthest(points[net], size, step) if points[net] else (math.inf, None) for net in NETS}
        results.append((placement, points, reach, problems))
    return size, results


def report(results):
    print(f"{'instance':<12} {'origin':>18} {'orient':>6} {'first VDD':>9} {'VDD':>4} {'VSS':>4}"
          f" {'VDD reach':>10} {'VSS reach':>10}")
    for placement, points, reach, _ in results:
        name, origin_x, origin_y, orientation = placement
        first = min((x for x, _ in points["VDD"]), default=math.nan)
        print(f"{name:<12} {f'({origin_x:.3f}, {origin_y:.3f})':>18} {orientation:>6} {first:>9.3f}"
              f" {len(points['VDD']):>4} {len(points['VSS']):>4} {reach['VDD'][0]:>10.3f} {reach['VSS'][0]:>10.3f}")


def write_sources(path, results, worst, tile, top):
    placement, points, reach, _ = worst
    distance, where = reach["VDD"]
    lines = [
        f"# Generated by scripts/tile_power_sources.py from {tile.path} and {top.path}: "
        f"M7 crossings of {placement[0]}, the worst of {len(results)} tiles "
        f"({distance:.3f} um from ({where[0]:.3f}, {where[1]:.3f}) to the nearest VDD point)",
        "[power]",
    ]
    for net in NETS:
        entries = ", ".join(f'["{TILE_LAYER}", {x:.3f}, {y:.3f}]' for x, y in points[net])
        lines.append(f"sources.{net} = [{entries}]")
    Path(path).write_text("\n".join(lines) + "\n")
    print(f"wrote {path}: {len(points['VDD'])} VDD and {len(points['VSS'])} VSS points of {placement[0]}")


def strap_pitch(top):
    centres = sorted({round(strap.centre, 3) for strap in straps_of(top, "VDD", TOP_LAYER)})
    steps = [round(second - first, 3) for first, second in zip(centres, centres[1:])]
    if not steps:
        raise SourceError(f"{top.path}: fewer than two {TOP_LAYER} straps on VDD")
    return max(set(steps), key=steps.count)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile-def", required=True, help="routed DEF of the tile")
    parser.add_argument("--top-def", required=True, help="floorplan or placed DEF of the top")
    parser.add_argument("--output", help="TOML file to write; nothing is written without it")
    parser.add_argument("--m7-shift", type=float, default=0.0,
                        help="move the top's M7 straps east by this many um before taking the crossings")
    parser.add_argument("--step", type=float, default=0.054, help="row step of the distance search, um")
    parser.add_argument("--selftest", action="store_true",
                        help="also take the crossings with the straps moved by half their pitch, which must fail")
    args = parser.parse_args()

    try:
        tile = read_def(args.tile_def)
        top = read_def(args.top_def, tile_master=tile.design)
        if tile.die[:2] != [0.0, 0.0]:
            raise SourceError(f"{tile.path}: the die does not start at the origin")
        if not top.tiles:
            raise SourceError(f"{top.path} places no {tile.design}")
        for net in NETS:
            print(f"  {net}: {len(straps_of(tile, net, TILE_LAYER))} tile {TILE_LAYER} straps, "
                  f"{len(straps_of(top, net, TOP_LAYER))} top {TOP_LAYER} straps")
        pitch = strap_pitch(top)
        print(f"  {len(top.tiles)} tiles, {TOP_LAYER} pitch {pitch:.3f} um, {len(top.vias)} supply vias in the top")

        _, results = analyse(tile, top, args.m7_shift, args.step)
        report(results)
        problems = [problem for result in results for problem in result[3]]

        # Move VDD onto the VSS tracks and VSS onto VDD. The check must object.
        missed = False
        if args.selftest:
            print(f"self-test: {TOP_LAYER} straps moved by {pitch / 2:.3f} um")
            _, moved = analyse(tile, top, args.m7_shift + pitch / 2, args.step)
            caught = [problem for result in moved for problem in result[3]]
            if caught:
                print(f"self-test: caught, {len(caught)} problems, such as: {caught[0]}")
            else:
                print("self-test: NOT caught")
                missed = True
    except (SourceError, OSError, ValueError) as error:
        print(f"tile_power_sources: cannot place the feed points: {error}")
        print("FAIL")
        return 2

    if problems:
        for problem in problems[:20]:
            print(f"FAIL {problem}")
        if len(problems) > 20:
            print(f"FAIL and {len(problems) - 20} more")
        print("FAIL")
        return 1

    # pick the worst tile
    # Ties go to the lowest-numbered tile.
    worst = max(results, key=lambda result: result[2]["VDD"][0] - 1e-4 * results.index(result))
    distance, where = worst[2]["VDD"]
    print(f"worst case: {worst[0][0]}, {distance:.3f} um from ({where[0]:.3f}, {where[1]:.3f}) to the nearest VDD point")
    if args.output:
        write_sources(args.output, results, worst, tile, top)
    if missed:
        print("FAIL")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
