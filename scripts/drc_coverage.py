#!/usr/bin/env python3
"""Share of a die, and of chosen nets' wires, that the DRC windows of sign-off runs checked."""

import argparse
import re
import statistics
import sys
from pathlib import Path

import klayout.db as kdb

WINDOW = 10.0


def window_of(path):
    """A window's box: the median edges of the layers that its clip cut."""
    layout = kdb.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    edges = []
    for index in layout.layer_indexes():
        region = kdb.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        box = region.bbox()
        if box.width() * layout.dbu < 2 * WINDOW and box.height() * layout.dbu < 2 * WINDOW:
            edges.append((box.left, box.bottom, box.right, box.top))
    if not edges:
        raise SystemExit(f"drc_coverage: {path} has no clipped layer")
    return kdb.Box(*(int(statistics.median(edge[side] for edge in edges)) for side in range(4))), layout.dbu


def net_routes(def_path):
    """Each net's routing statement in a DEF, with spacing made even."""
    text = Path(def_path).read_text()
    nets = text[text.index("\nNETS "):text.index("END NETS")]
    routes = {}
    for block in nets.split(";"):
        found = re.match(r"\s*-\s+(\S+)", block)
        if found:
            routes[found.group(1).replace("\\", "")] = " ".join(block.split())
    return routes


def changed_nets(start_path, def_path):
    """Nets whose wiring differs between a start layout and a changed one."""
    start = net_routes(start_path)
    final = net_routes(def_path)
    return sorted(name for name, route in final.items() if start.get(name) != route)


def net_wires(def_path, names):
    """Each chosen net's routed segments in the DEF, as boxes of zero width in DEF units."""
    text = Path(def_path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    nets = text[text.index("\nNETS "):text.index("END NETS")]
    wires = {}
    for block in nets.split(";"):
        found = re.match(r"\s*-\s+(\S+)", block)
        if not found or found.group(1).replace("\\", "") not in names:
            continue
        name = found.group(1).replace("\\", "")
        segments = []
        for route in re.findall(r"(?:ROUTED|NEW)\s+(M\d+)([^\n]*)", block):
            points = []
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", route[1]):
                x = points[-1][0] if x == "*" else int(x)
                y = points[-1][1] if y == "*" else int(y)
                points.append((x, y))
            segments += [(a, b) for a, b in zip(points, points[1:]) if a != b]
        wires[name] = segments
    missing = sorted(set(names) - set(wires))
    if missing:
        raise SystemExit(f"drc_coverage: no net {missing[0]} in {def_path}")
    return wires, units


def net_coverage(def_path, names, checked, dbu):
    """Print the length of each net's wire inside the checked windows."""
    wires, units = net_wires(def_path, names)
    scale = 1.0 / (units * dbu)
    covered_nets = 0
    for name in sorted(wires):
        total = inside = 0.0
        for (x1, y1), (x2, y2) in wires[name]:
            box = kdb.Box(int(min(x1, x2) * scale), int(min(y1, y2) * scale),
                          int(max(x1, x2) * scale), int(max(y1, y2) * scale))
            length = (box.width() + box.height()) * dbu
            total += length
            for part in (kdb.Region(box.enlarged(1, 1)) & checked).each():
                clipped = part.bbox()
                inside += (max(clipped.width(), clipped.height()) - 2) * dbu
        share = 100.0 * inside / total if total else 0.0
        covered_nets += inside > 0
        print(f"  {name}: {total:.1f} um of wire, {inside:.1f} um ({share:.0f}%) inside the windows")
    print(f"{covered_nets} of {len(wires)} nets have wire inside the windows")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--die", required=True, help="die width and height in um, as W,H")
    parser.add_argument("--def", dest="def_file", help="layout whose nets are measured")
    parser.add_argument("--nets", help="file of net names, one a line, whose wires are measured")
    parser.add_argument("--start", help="layout before a metal change: measure every net whose wiring differs")
    parser.add_argument("runs", nargs="+", help="sign-off output folders that ran drc")
    args = parser.parse_args()
    width, height = (float(value) for value in args.die.split(","))
    die = width * height

    checked = kdb.Region()
    for run in args.runs:
        paths = sorted((Path(run) / "drc").glob("window*.gds"))
        if not paths:
            raise SystemExit(f"drc_coverage: no windows in {run}/drc")
        region = kdb.Region()
        for path in paths:
            box, dbu = window_of(path)
            region.insert(box)
        checked = (checked + region).merged()
        print(f"{run}: {len(paths)} windows, {region.merged().area() * dbu * dbu:.0f} um2; "
              f"together {checked.area() * dbu * dbu:.0f} um2, {100.0 * checked.area() * dbu * dbu / die:.1f}% of the die")
    if args.nets or args.start:
        if not args.def_file:
            raise SystemExit("drc_coverage: --nets and --start need --def")
        names = []
        if args.nets:
            names = [line.split()[0] for line in Path(args.nets).read_text().splitlines()
                     if line.strip() and not line.startswith("#")]
            print(f"{len(names)} nets listed in {args.nets}")
        if args.start:
            changed = changed_nets(args.start, args.def_file)
            print(f"{len(changed)} nets wired otherwise than in {args.start}, "
                  f"{len(set(changed) - set(names))} of them not listed")
            names = sorted(set(names) | set(changed))
        net_coverage(args.def_file, names, checked, dbu)
    return 0


if __name__ == "__main__":
    sys.exit(main())
