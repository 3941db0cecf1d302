#!/usr/bin/env python3
# Flow result check

import argparse
import re
import sys
from pathlib import Path


def read_pending(path):
    keys = {}
    if not path.exists():
        return keys
    for line in path.read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        key, _, reason = line.partition(" ")
        keys[key] = reason.strip()
    return keys


def read_timing(path):
    figures = {}
    patterns = {
        "setup": r"^worst slack max\s+(-?[\d.]+)",
        "tns": r"^tns max\s+(-?[\d.]+)",
        "hold": r"^worst slack min\s+(-?[\d.]+)",
    }
    text = path.read_text()
    for name, pattern in patterns.items():
        found = re.search(pattern, text, re.MULTILINE)
        if not found:
            raise ValueError(f"{path}: no line for {name}")
        figures[name] = float(found.group(1))
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--stage", required=True)
    parser.add_argument("--build", default="build")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    # read the stage's timing
    report = Path(args.build) / args.level / args.stage / "timing.rpt"
    print(f"check_flow: {args.level} {args.stage}: reading {report}")
    try:
        figures = read_timing(report)
    except (OSError, ValueError) as error:
        print(f"check_flow: FAIL: {error}")
        return 1
    print(f"check_flow: setup WNS {figures['setup']} ps, TNS {figures['tns']} ps, hold WNS {figures['hold']} ps")

    # compare with the pending list
    pending = read_pending(Path(args.pending))
    failures = 0
    for name in ("setup", "hold"):
        if figures[name] >= 0:
            continue
        key = f"flow_{name}_{args.level}_{args.stage}"
        if key in pending:
            print(f"check_flow: {name} slack {figures[name]} ps is listed as pending ({key}): {pending[key]}")
        else:
            print(f"check_flow: {name} slack {figures[name]} ps is negative and {key} is not in {args.pending}")
            failures += 1

    print(f"check_flow: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
