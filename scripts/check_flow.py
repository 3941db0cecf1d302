#!/usr/bin/env python3
# Flow result check

import argparse
import re
import shutil
import sys
import tempfile
from pathlib import Path

# Design check counts that must be zero, with the pending key of each.
DESIGN_COUNTS = ("unconstrained_endpoints", "illegal_macros", "illegal_cell_placement",
                 "unconnected_supplies", "unrouted_nets")

# Warnings of the timer that say that a constraint names nothing.
UNMATCHED = re.compile(r"^\[WARNING STA-\d+\] .*(not found|does nothing|is dropped)")


class CheckError(Exception):
    pass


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
            raise CheckError(f"{path}: no line for {name}")
        figures[name] = float(found.group(1))
    return figures


def read_counts(path, names, heading_only=False):
    # With heading_only, the counts stand in the lines before the first
    # one that is not a count, and the rest is the router's report.
    counts = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#") or words[0] == "case":
            continue
        if heading_only and (len(words) != 2 or not words[1].isdigit()):
            break
        if len(words) != 2 or not words[1].isdigit():
            raise CheckError(f"{path}:{number}: unparsed line: {line}")
        counts[words[0]] = int(words[1])
    missing = [name for name in names if name not in counts]
    if missing:
        raise CheckError(f"{path}: no count for {', '.join(missing)}")
    return counts


def read_unmatched(path):
    return [line for line in path.read_text().splitlines() if UNMATCHED.match(line)]


def judge(args, build, pending):
    failures = []

    def miss(key, text):
        if key in pending:
            print(f"check_flow: {text}, listed as pending ({key}): {pending[key]}")
        else:
            print(f"check_flow: {text}, and {key} is not in {args.pending}")
            failures.append(key)

    # timing
    report = build / args.level / args.stage / "timing.rpt"
    print(f"check_flow: {args.level} {args.stage}: reading {report}")
    figures = read_timing(report)
    print(f"check_flow: setup WNS {figures['setup']} ps, TNS {figures['tns']} ps, hold WNS {figures['hold']} ps")
    for name in ("setup", "hold"):
        if figures[name] < 0:
            miss(f"flow_{name}_{args.level}_{args.stage}", f"{name} slack {figures[name]} ps is negative")

    # routing rule check
    if args.routed:
        routing = build / args.level / args.stage / "routing.txt"
        print(f"check_flow: reading {routing}")
        counts = read_counts(routing, ["drc_violations"], heading_only=True) if routing.exists() else None
        if counts is None:
            raise CheckError(f"{routing} is missing")
        if counts["drc_violations"]:
            miss(f"flow_drc_{args.level}", f"{counts['drc_violations']} router rule violations")

    # design checks
    if args.design:
        print(f"check_flow: reading {args.design} and {args.design_log}")
        counts = read_counts(Path(args.design), DESIGN_COUNTS)
        for name in DESIGN_COUNTS:
            print(f"check_flow: {name} {counts[name]}")
            if counts[name]:
                miss(f"flow_{name}_{args.level}", f"{counts[name]} {name.replace('_', ' ')}")
        unmatched = read_unmatched(Path(args.design_log))
        print(f"check_flow: unmatched_constraints {len(unmatched)}")
        for line in unmatched[:5]:
            print(f"check_flow:   {line[:160]}")
        if unmatched:
            miss(f"flow_unmatched_constraints_{args.level}", f"{len(unmatched)} constraints that match nothing")
    return failures


def selftest(args, build, pending):
    # Each bad input must fail: a negative slack, a rule violation, an
    # unrouted net and a constraint that names nothing.
    cases = 0
    with tempfile.TemporaryDirectory() as scratch:
        scratch = Path(scratch)
        stage_dir = scratch / args.level / args.stage
        stage_dir.mkdir(parents=True)
        source_dir = build / args.level / args.stage
        for name in ("timing.rpt", "routing.txt"):
            if (source_dir / name).exists():
                shutil.copy(source_dir / name, stage_dir / name)
        design = scratch / "design.txt"
        log = scratch / "design.log"
        if args.design:
            shutil.copy(args.design, design)
            shutil.copy(args.design_log, log)
        bad_args = argparse.Namespace(**vars(args))
        bad_args.design = str(design) if args.design else None
        bad_args.design_log = str(log) if args.design else None

        def expect_failure(label):
            nonlocal cases
            failures = judge(bad_args, scratch, {})
            if not failures:
                raise CheckError(f"selftest: {label} passed")
            print(f"check_flow: selftest: {label} fails as it must ({failures[0]})")
            cases += 1

        timing = (stage_dir / "timing.rpt").read_text()
        (stage_dir / "timing.rpt").write_text(re.sub(r"^worst slack max\s+\S+", "worst slack max -1.00", timing, flags=re.M))
        expect_failure("negative setup slack")
        (stage_dir / "timing.rpt").write_text(re.sub(r"^worst slack max\s+\S+", "worst slack max 1.00",
                                                     re.sub(r"^worst slack min\s+\S+", "worst slack min 1.00", timing, flags=re.M), flags=re.M))
        if args.routed:
            routing = (stage_dir / "routing.txt").read_text()
            (stage_dir / "routing.txt").write_text(re.sub(r"^drc_violations \d+", "drc_violations 3", routing, flags=re.M))
            expect_failure("router rule violations")
            (stage_dir / "routing.txt").write_text(re.sub(r"^drc_violations \d+", "drc_violations 0", routing, flags=re.M))
        if args.design:
            text = design.read_text()
            design.write_text(re.sub(r"^unrouted_nets \d+", "unrouted_nets 1", text, flags=re.M))
            expect_failure("an unrouted net")
            design.write_text(re.sub(r"^unrouted_nets \d+", "unrouted_nets 0", text, flags=re.M))
            log.write_text(log.read_text() + "[WARNING STA-0366] port 'no_such_port' not found.\n")
            expect_failure("a constraint that matches nothing")
    print(f"check_flow: selftest PASS ({cases} bad inputs failed)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--stage", required=True)
    parser.add_argument("--build", default="build")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--routed", action="store_true", help="also read the stage's routing report")
    parser.add_argument("--design", help="counts written by flow/common/design_checks.tcl")
    parser.add_argument("--design-log", help="log of the design check session")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    if bool(args.design) != bool(args.design_log):
        parser.error("--design and --design-log go together")

    build = Path(args.build)
    pending = read_pending(Path(args.pending))
    try:
        if args.selftest:
            selftest(args, build, pending)
            return 0
        failures = judge(args, build, pending)
    except (OSError, CheckError) as error:
        print(f"check_flow: FAIL: {error}")
        return 1
    print(f"check_flow: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
