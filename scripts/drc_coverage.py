#!/usr/bin/env python3
"""Share of a die that the DRC windows of one or more sign-off runs checked."""

import argparse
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--die", required=True, help="die width and height in um, as W,H")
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
    return 0


if __name__ == "__main__":
    sys.exit(main())
