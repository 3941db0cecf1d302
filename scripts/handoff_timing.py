#!/usr/bin/env python3
"""Time a level's hand-off views in fresh sessions and compare with sign-off."""

import argparse
import hashlib
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CORNERS = ("ss", "tt", "ff")

# Kinds of constraint that must survive the writing when sign-off's own
# reading of the source holds them.
KINDS = ("create_clock", "create_generated_clock", "set_clock_uncertainty", "set_propagated_clock",
         "set_case_analysis", "set_disable_timing", "set_false_path", "set_max_delay", "set_timing_derate",
         "set_driving_cell", "set_load")
DELAY = re.compile(r"^set_(input|output)_delay\s+(\S+)\s+-clock\s+\[get_clocks \{(\S+)\}\](?:\s+(-min|-max))?\s+-add_delay"
                   r"(\s+-reference_pin \[get_pins \{([^}]+)\}\])?\s+\[get_ports \{([^}]+)\}\]\s*$")


class CheckError(Exception):
    pass


def read_delays(path, scale):
    """Port delays of an SDC written by write_sdc: {(kind, port, side): (clock, ps, reference)}."""
    delays = {}
    kinds = set()
    for line in Path(path).read_text().splitlines():
        word = line.split(" ", 1)[0]
        if word in KINDS:
            kinds.add(word)
        match = DELAY.match(line)
        if match:
            kind, value, clock, side, _, reference, port = match.groups()
            for side in [side] if side else ["-min", "-max"]:
                key = (kind, port, side)
                if key in delays:
                    raise CheckError(f"{path}: two {side} {kind} delays on {port}")
                delays[key] = (clock, float(value) * scale, reference)
        elif word.startswith("set_") and word.endswith("_delay") and word[4:-6] in ("input", "output"):
            raise CheckError(f"{path}: unparsed port delay: {line}")
    return delays, kinds


def check_sdc(sdc, effective, problems):
    """The hand-off SDC must stand alone and hold sign-off's port delays."""
    text = Path(sdc).read_text()
    for pattern, name in ((r"^\s*source\b", "source"), (r"\bat_mean_arrival\b", "at_mean_arrival"),
                          (r"\bmean_clock_arrival\b", "mean_clock_arrival"), (r"^\s*proc\b", "proc")):
        if re.search(pattern, text, re.M):
            problems.append(f"{sdc}: uses {name}")
    if not re.search(r"^set_units -time ps -capacitance fF$", text, re.M):
        problems.append(f"{sdc}: states no units of ps and fF")
    own, own_kinds = read_delays(sdc, 1.0)
    theirs, their_kinds = read_delays(effective, 1000.0)
    for kind in sorted(their_kinds - own_kinds):
        problems.append(f"{sdc}: no {kind}, which sign-off's reading holds")
    missing = sorted(set(theirs) - set(own))
    extra = sorted(set(own) - set(theirs))
    for kind, port, side in missing[:5]:
        problems.append(f"{sdc}: no {side} {kind} delay on {port}")
    for kind, port, side in extra[:5]:
        problems.append(f"{sdc}: {side} {kind} delay on {port}, which sign-off does not set")
    if len(missing) + len(extra) > 10:
        problems.append(f"{sdc}: {len(missing)} port delays missing and {len(extra)} extra in all")
    differ = 0
    for key in sorted(set(own) & set(theirs)):
        clock, value, reference = own[key]
        their_clock, their_value, their_reference = theirs[key]
        if clock != their_clock or abs(value - their_value) > 0.001 or (reference is None) != (their_reference is None):
            differ += 1
            if differ <= 5:
                problems.append(f"{sdc}: {key[2]} {key[0]} delay on {key[1]} is {value:g} ps on {clock}"
                                f"{' at ' + reference if reference else ''}, sign-off's {their_value:g} ps "
                                f"on {their_clock}{' at ' + their_reference if their_reference else ''}")
    references = {reference for _, _, reference in own.values() if reference}
    their_references = {reference for _, _, reference in theirs.values() if reference}
    same = "the same as" if references == their_references else "other than"
    print(f"  {Path(sdc).name}: {len(own)} port delays, reference pins {same} sign-off's "
          f"({', '.join(sorted(references))})")
    return not missing and not extra and not differ


def run_session(timer, top, libs, netlist, spef, sdc, work):
    work.mkdir(parents=True, exist_ok=True)
    env = dict(os.environ, TOP=top, TIMING_LIBS=" ".join(str(lib) for lib in libs), TIMING_NETLIST=str(netlist),
               TIMING_SPEF=str(spef), TIMING_SDC=str(sdc), TIMING_REPORTS=str(work))
    command = shlex.split(timer) + [str(ROOT / "scripts/handoff_timing.tcl")]
    with open(work / "timing.log", "w") as log:
        status = subprocess.run(command, env=env, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT).returncode
    text = (work / "timing.log").read_text()
    slacks = dict(re.findall(r"^slack (setup|hold) (\S+)$", text, re.M))
    errors = re.findall(r"^(?:Error|\[ERROR\S*\]).*$", text, re.M)
    if status or errors or len(slacks) != 2:
        raise CheckError(f"timing session in {work} ended with status {status}: "
                         + ("; ".join(errors[:3]) or "no slack reported"))
    return {side: float(value) for side, value in slacks.items()}


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--handoff", required=True, help="the hand-off folder")
    parser.add_argument("--signoff", required=True, help="the level's whole sign-off run")
    parser.add_argument("--libs", action="append", required=True, metavar="CORNER=FILES",
                        help="Liberty of the cells and macros at a corner")
    parser.add_argument("--modes", default="func shift")
    parser.add_argument("--timer", required=True, help="the timer's command line, which takes a script")
    parser.add_argument("--tolerance", type=float, required=True,
                        help="largest slack difference in ps on sign-off's parasitics")
    parser.add_argument("--spef-tolerance", type=float, required=True,
                        help="largest slack difference in ps on the handed-off parasitics")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--work", required=True)
    parser.add_argument("--selftest", action="store_true",
                        help="also check bad copies of the functional SDC, which must fail")
    args = parser.parse_args()

    top = args.top
    handoff = ROOT / args.handoff
    signoff = ROOT / args.signoff
    work = ROOT / args.work
    libs = {}
    for item in args.libs:
        corner, _, files = item.partition("=")
        libs[corner] = files.split()
    modes = args.modes.split()
    problems = []

    try:
        report = json.loads((signoff / "report.json").read_text())
        figures = report["figures"]
        print(f"sign-off: {signoff.relative_to(ROOT)}/report.json, verdict {report['verdict']}")

        # the layout that sign-off judged
        gds = handoff / f"gds/{top}.gds"
        judged = [digest for name, digest in report["inputs"].items() if name.endswith(f"/{top}.gds")]
        if not judged:
            raise CheckError(f"the sign-off report names no GDS of {top}")
        if sha256(gds) not in judged:
            problems.append(f"{gds.relative_to(ROOT)} is not the GDS that sign-off judged")
        else:
            print(f"  the hand-off GDS of {top} is the one that sign-off judged")

        netlist = handoff / f"verilog/{top}.v"
        inputs = [netlist] + [handoff / f"spef/{top}_{corner}.spef" for corner in libs] \
            + [handoff / f"sdc/{top}.{mode}.{corner}.sdc" for mode in modes for corner in libs] + [Path(f) for files in libs.values() for f in files]
        for path in inputs:
            if not (ROOT / path).is_file() or (ROOT / path).stat().st_size == 0:
                raise CheckError(f"no {path}: run make handoff first")

        print("constraints against sign-off's reading of the source")
        for mode in modes:
            for corner in libs:
                effective = signoff / f"timing/{mode}/{corner.upper()}/effective.sdc"
                check_sdc(handoff / f"sdc/{top}.{mode}.{corner}.sdc", effective, problems)

        runs = [(mode, corner) for mode in modes for corner in libs]
        if work.exists():
            shutil.rmtree(work)

        # Each run is timed on the handed-off SPEF and on sign-off's own
        # extraction of the same layout, which tells the constraints apart
        # from the parasitics.
        def session(run, sdc=None, folder=None):
            mode, corner, parasitics = run
            spef = handoff / f"spef/{top}_{corner}.spef" if parasitics == "views" \
                else signoff / f"parasitics/{corner.upper()}.spef"
            return run_session(args.timer, top, libs[corner], netlist, spef,
                               sdc or handoff / f"sdc/{top}.{mode}.{corner}.sdc",
                               work / (folder or f"{mode}_{corner}_{parasitics}"))

        runs = [(mode, corner, parasitics) for mode, corner in runs for parasitics in ("signoff", "views")]
        for _, corner, _ in runs:
            if not (signoff / f"parasitics/{corner.upper()}.spef").is_file():
                raise CheckError(f"no sign-off parasitics at {corner.upper()} in {signoff}")
        print(f"timing in fresh sessions, {len(runs)} runs, within {args.tolerance:g} ps of sign-off on its "
              f"parasitics and {args.spef_tolerance:g} ps on the handed-off SPEF")
        with ThreadPoolExecutor(args.jobs) as pool:
            results = dict(zip(runs, pool.map(session, runs)))
        print(f"  {'mode':6} {'corner':6} {'parasitics':10} {'setup':>9} {'sign-off':>9} {'hold':>9} {'sign-off':>9}")
        for (mode, corner, parasitics), slacks in results.items():
            tolerance = args.tolerance if parasitics == "signoff" else args.spef_tolerance
            row = []
            for side in ("setup", "hold"):
                key = f"{side}_slack_{mode}_{corner.upper()}_ns"
                if key not in figures:
                    raise CheckError(f"the sign-off report has no {key}")
                theirs = figures[key] * 1000
                row += [slacks[side], theirs]
                if abs(slacks[side] - theirs) > tolerance:
                    problems.append(f"{mode} {corner} {side} on {parasitics} parasitics: {slacks[side]:+.2f} ps, "
                                    f"sign-off {theirs:+.2f} ps")
            print(f"  {mode:6} {corner:6} {parasitics:10} " + " ".join(f"{value:+9.2f}" for value in row))

        if args.selftest:
            caught = selftest(args, top, handoff, signoff, work, session, figures)
            if not caught:
                problems.append("a bad copy of the constraints went through")
    except (CheckError, OSError, KeyError, ValueError, json.JSONDecodeError) as error:
        print(f"handoff timing: cannot check: {error}")
        for problem in problems:
            print(f"FAIL {problem}")
        print("FAIL")
        return 2

    for problem in problems:
        print(f"FAIL {problem}")
    print("FAIL" if problems else "PASS")
    return 1 if problems else 0


def selftest(args, top, handoff, signoff, work, session, figures):
    """Bad copies of the functional SDC: each must fail the check."""
    source = handoff / f"sdc/{top}.func.ss.sdc"
    lines = source.read_text().splitlines()
    bad = work / "selftest"
    bad.mkdir(parents=True, exist_ok=True)

    # one port delay dropped
    first = next(n for n, line in enumerate(lines) if line.startswith("set_output_delay") and " -max " in line)
    dropped = bad / f"{top}.dropped.sdc"
    dropped.write_text("\n".join(lines[:first] + lines[first + 1:]) + "\n")

    # setup uncertainty 25 ps in place of 20
    widened = bad / f"{top}.uncertainty.sdc"
    widened.write_text("\n".join(re.sub(r"^(set_clock_uncertainty -setup )20\.0+ ", r"\g<1>25.000000 ", line)
                                 for line in lines) + "\n")

    caught = True
    for name, sdc in (("one port delay dropped", dropped), ("setup uncertainty 25 ps", widened)):
        problems = []
        print(f"self-test: {name} ({sdc.relative_to(ROOT)})")
        check_sdc(sdc, signoff / "timing/func/SS/effective.sdc", problems)
        slacks = session(("func", "ss", "signoff"), sdc, f"selftest_{sdc.stem.split('.')[-1]}")
        for side in ("setup", "hold"):
            theirs = figures[f"{side}_slack_func_SS_ns"] * 1000
            if abs(slacks[side] - theirs) > args.tolerance:
                problems.append(f"func ss {side}: {slacks[side]:+.2f} ps, sign-off {theirs:+.2f} ps")
        if problems:
            print(f"self-test: {name} caught ({problems[0]})")
        else:
            print(f"self-test: {name} NOT caught")
            caught = False
    return caught


if __name__ == "__main__":
    sys.exit(main())
