#!/usr/bin/env python3
"""Hold buffer and SLVT shares of placed levels."""

import argparse
import re
import sys
import tempfile
from pathlib import Path

# The router's hold repair names each buffer it adds hold<N>, and the
# route stage of ECO 1 eco1_hold_<N>.
HOLD_NAME = r"hold\d+|eco1_hold_\d+"
HOLD_AREA_MAX = 7.0
SLVT_SHARE_MAX = 35.0

# Cells with no logic, which neither share counts.
PHYSICAL_CLASSES = ("CORE WELLTAP", "CORE SPACER", "CORE ANTENNACELL", "ENDCAP")


class CheckError(Exception):
    pass


def read_lefs(paths):
    cells = {}
    for path in paths:
        macro, size, kind = None, None, None
        for number, line in enumerate(Path(path).read_text().splitlines(), 1):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro, size, kind = words[1], None, ""
            elif macro and words[:1] == ["CLASS"]:
                kind = " ".join(words[1:]).rstrip(" ;")
            elif macro and words[:1] == ["SIZE"]:
                if len(words) < 4 or words[2] != "BY":
                    raise CheckError(f"{path}:{number}: unparsed SIZE: {line.strip()}")
                size = float(words[1]) * float(words[3])
            elif macro and words == ["END", macro]:
                if size is None:
                    raise CheckError(f"{path}: macro {macro} has no SIZE")
                cells[macro] = (size, kind)
                macro = None
    return cells


def read_components(path):
    text = Path(path).read_text()
    section = re.search(r"^COMPONENTS (\d+) ;\s*$(.*?)^END COMPONENTS\s*$", text, re.M | re.S)
    if not section:
        raise CheckError(f"{path} has no COMPONENTS section")
    components = []
    for statement in section.group(2).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r"- (\S+) (\S+)", statement)
        if not match:
            raise CheckError(f"{path}: unparsed component: {statement[:80]}")
        components.append((match.group(1).replace("\\", ""), match.group(2)))
    if len(components) != int(section.group(1)):
        raise CheckError(f"{path}: {len(components)} components where the section heads {section.group(1)}")
    return components


def check_level(def_path, cells, hold_max, slvt_max):
    components = read_components(def_path)
    print(f"level {def_path}")
    logic_area = hold_area = 0.0
    physical = macros = 0
    flavours, hold_masters = {}, {}
    for name, master in components:
        if master not in cells:
            raise CheckError(f"{name}: cell {master} is in none of the LEF files")
        area, kind = cells[master]
        if kind.startswith("BLOCK"):
            macros += 1
            continue
        if kind.startswith(PHYSICAL_CLASSES):
            physical += 1
            continue
        logic_area += area
        match = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
        flavour = {"SL": "SLVT", "L": "LVT", "R": "RVT"}[match.group(1)] if match else "other"
        flavours[flavour] = flavours.get(flavour, 0) + 1
        if re.fullmatch(HOLD_NAME, name):
            hold_area += area
            hold_masters[master] = hold_masters.get(master, 0) + 1

    cells_counted = sum(flavours.values())
    if not cells_counted:
        raise CheckError(f"{def_path} has no logic cells")
    hold_share = 100.0 * hold_area / logic_area
    slvt_share = 100.0 * flavours.get("SLVT", 0) / cells_counted
    holds = sum(hold_masters.values())
    print(f"  {cells_counted} cells of {logic_area:.1f} um2, leaving out {physical} physical cells and {macros} macros")
    print(f"  hold buffers: {holds} cells, {hold_area:.1f} um2, {hold_share:.2f}% of the cell area (limit {hold_max}%)")
    if hold_masters:
        ranked = sorted(hold_masters.items(), key=lambda item: -item[1])
        more = f" and {len(ranked) - 6} more masters" if len(ranked) > 6 else ""
        print("    " + ", ".join(f"{master} {count}" for master, count in ranked[:6]) + more)
    else:
        print("    none, as before hold repair")
    print("  flavours: " + ", ".join(f"{flavour} {count} ({100.0 * count / cells_counted:.1f}%)"
                                     for flavour, count in sorted(flavours.items())))
    print(f"  SLVT share {slvt_share:.2f}% of the cells (limit {slvt_max}%)")

    failures = []
    if hold_share >= hold_max:
        failures.append(("hold", hold_share, f"{def_path}: hold buffers take {hold_share:.2f}% of the cell area, "
                                 f"the limit is under {hold_max}%"))
    if slvt_share > slvt_max:
        failures.append(("slvt", slvt_share, f"{def_path}: SLVT cells are {slvt_share:.2f}% of the cells, "
                                 f"the limit is {slvt_max}%"))
    return failures


def mutate(text, kind):
    """A DEF with a third of its components renamed as hold buffers, or every LVT cell made SLVT."""
    head, rest = text.split("\nCOMPONENTS ", 1)
    body, tail = rest.split("\nEND COMPONENTS", 1)
    if kind == "hold":
        lines = body.split("\n")
        starts = [index for index, line in enumerate(lines) if re.match(r"\s*- \S+", line)]
        for count, index in enumerate(starts[::3]):
            lines[index] = re.sub(r"^(\s*- )\S+", rf"\g<1>hold9{count}", lines[index])
        body = "\n".join(lines)
    else:
        body = re.sub(r"_ASAP7_75t_L\b", "_ASAP7_75t_SL", body)
    return f"{head}\nCOMPONENTS {body}\nEND COMPONENTS{tail}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="defs", action="append", required=True,
                        help="placed or routed DEF of a level; give it once for each level")
    parser.add_argument("--lef", required=True, help="technology, cell and macro LEF files, blank-separated")
    parser.add_argument("--hold-area-max", type=float, default=HOLD_AREA_MAX, help="percent of the cell area")
    parser.add_argument("--slvt-max", type=float, default=SLVT_SHARE_MAX, help="percent of the cells")
    parser.add_argument("--selftest", action="store_true",
                        help="also check the first DEF with hold names and SLVT cells added")
    args = parser.parse_args()

    try:
        cells = read_lefs(args.lef.split())
        levels = [check_level(def_path, cells, args.hold_area_max, args.slvt_max) for def_path in args.defs]
        failures = [failure for level in levels for failure in level]

        # A raised share must fail, and fail worse than the clean level does.
        missed = 0
        if args.selftest:
            clean = {kind: figure for kind, figure, _ in levels[0]}
            text = Path(args.defs[0]).read_text()
            with tempfile.TemporaryDirectory() as folder:
                for kind in ("hold", "slvt"):
                    path = Path(folder) / f"{kind}.def"
                    path.write_text(mutate(text, kind))
                    print(f"self-test: {kind} share raised")
                    found = {found_kind: figure for found_kind, figure, _ in
                             check_level(path, cells, args.hold_area_max, args.slvt_max)}
                    if kind in found and found[kind] > clean.get(kind, 0.0):
                        print(f"self-test: {kind} caught")
                    else:
                        print(f"self-test: {kind} NOT caught")
                        missed += 1
    except (CheckError, OSError, ValueError) as error:
        print(f"check_shares: cannot check: {error}")
        print("FAIL")
        return 2

    for _, _, message in failures:
        print(f"FAIL {message}")
    status = 1 if failures or missed else 0
    print("FAIL" if status else "PASS")
    return status


if __name__ == "__main__":
    sys.exit(main())
