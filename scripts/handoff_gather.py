#!/usr/bin/env python3
"""Gather the hand-off views of both levels, check them and write the manifest."""

import argparse
import datetime
import hashlib
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
# Views that every level hands off: kind and least count.
REQUIRED = {"gds": 1, "verilog": 1, "lef": 1, "lib": 2, "spef": 3, "sdc": 2}
FIELDS = {"level": 2, "database": 1, "view": 3, "liberty": 4, "views_sdc": 1, "fresh": 2, "flat": 3,
          "gds_block": 5, "gds_empty": 2, "cells": 1}


class CheckError(Exception):
    pass


hashes = {}


def sha256(path):
    path = Path(path)
    key = path.resolve()
    if key not in hashes:
        digest = hashlib.sha256()
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 22), b""):
                digest.update(block)
        hashes[key] = digest.hexdigest()
    return hashes[key]


def read_list(path):
    """Lines of a level's list as (kind, fields), with the level's name and top."""
    lines = []
    level = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        kind, fields = words[0], words[1:]
        if kind not in FIELDS or len(fields) < FIELDS[kind] or (kind != "flat" and len(fields) != FIELDS[kind]):
            raise CheckError(f"{path}:{number}: unparsed line: {line}")
        if kind == "level":
            level = fields
        else:
            lines.append((kind, fields))
    if level is None:
        raise CheckError(f"{path} names no level")
    return level, lines


def check_sources(levels, problems):
    print("views")
    for (level, top), lines in levels:
        counts = dict.fromkeys(REQUIRED, 0)
        for kind, fields in lines:
            if kind != "view":
                continue
            view, _, source = fields
            if view not in counts:
                raise CheckError(f"{level}: unknown view kind {view}")
            counts[view] += 1
            path = ROOT / source
            if not path.is_file():
                problems.append(f"{level}: no {source}")
            elif path.stat().st_size == 0:
                problems.append(f"{level}: {source} is empty")
        print(f"  {level}: " + ", ".join(f"{count} {view}" for view, count in counts.items()))
        for view, least in REQUIRED.items():
            if counts[view] < least:
                problems.append(f"{level}: {counts[view]} {view} views listed, {least} expected")


def check_constraints(levels, problems):
    """Each SDC view must stand alone, with no file or helper procedure of its own."""
    print("constraints")
    for (level, _), lines in levels:
        names = []
        for kind, fields in lines:
            if kind != "view" or fields[0] != "sdc":
                continue
            text = (ROOT / fields[2]).read_text()
            found = [name for name, pattern in (("source", r"^\s*source\b"), ("at_mean_arrival", r"\bat_mean_arrival\b"),
                                                ("proc", r"^\s*proc\b")) if re.search(pattern, text, re.M)]
            if found:
                problems.append(f"{level}: {fields[2]} does not stand alone, it uses {', '.join(found)}")
            else:
                names.append(fields[1])
        print(f"  {level}: {len(names)} SDC views stand alone")


def check_fresh(levels, problems):
    """Each stage digest must hold the present content of the file named with it."""
    print("views against the stages they were built from")
    for (level, _), lines in levels:
        seen = set()
        for kind, fields in lines:
            if kind != "fresh" or tuple(fields) in seen:
                continue
            seen.add(tuple(fields))
            digest, source = fields
            recorded = {}
            for line in (ROOT / digest).read_text().splitlines():
                match = re.fullmatch(r"([0-9a-f]{64})  (\S+)", line)
                if match:
                    recorded[match.group(2)] = match.group(1)
            if source not in recorded:
                problems.append(f"{level}: {digest} does not list {source}")
            elif recorded[source] != sha256(ROOT / source):
                problems.append(f"{level}: {source} has changed since {Path(digest).parent} was built")
            else:
                print(f"  {level}: {Path(digest).parent} holds the present {source}")


def check_liberty(levels, problems):
    print("timing models")
    for (level, _), lines in levels:
        for kind, fields in lines:
            if kind == "views_sdc":
                text = (ROOT / fields[0]).read_text()
                if re.search(r"^\s*set_driving_cell\b", text, re.M):
                    problems.append(f"{level}: {fields[0]} still sets a driving cell")
                else:
                    print(f"  {level}: {fields[0]} sets no driving cell")
            elif kind == "liberty":
                dest, top, corner, database = fields
                source = next(f[2] for k, f in lines if k == "view" and f[1] == dest)
                with open(ROOT / source) as handle:
                    head = [handle.readline() for _ in range(4)]
                expected = f"/* Generated by flow/common/abstract.tcl from {database} at {corner} */"
                if head[0].strip() != expected:
                    problems.append(f"{level}: {source} is not the {corner} view of {database}")
                elif not any(line.strip() == f"library ({top}_{corner}) {{" for line in head):
                    problems.append(f"{level}: {source} names another library than {top}_{corner}")
                else:
                    print(f"  {level}: {dest} written from {database} in a session at {corner}")


def lef_cells(paths):
    names = set()
    for path in paths:
        names.update(re.findall(r"^MACRO\s+(\S+)", Path(path).read_text(), re.M))
    return names


def modules(path):
    return re.findall(r"^module\s+(\S+)\s*\(", Path(path).read_text(), re.M)


def count_instances(path, master):
    pattern = re.compile(rf"^\s*{re.escape(master)}\s+(\\\S+|\S+)\s*\(", re.M)
    return len(pattern.findall(Path(path).read_text()))


def write_flat(out, levels, problems):
    """The top's netlist with each block's netlist behind it as a module."""
    print("flat netlist")
    for (level, top), lines in levels:
        cells = lef_cells([ROOT / f[0] for k, f in lines if k == "cells"])
        for kind, fields in lines:
            if kind != "flat":
                continue
            dest, top_netlist, *block_netlists = fields
            defined = {}
            for netlist in [top_netlist, *block_netlists]:
                for name in modules(ROOT / netlist):
                    if name in defined:
                        problems.append(f"flat netlist: module {name} in both {defined[name]} and {netlist}")
                    defined[name] = netlist
            blocks = {name for name, netlist in defined.items() if netlist != top_netlist}
            for name, netlist in sorted(defined.items()):
                if name in cells and name not in blocks:
                    problems.append(f"flat netlist: module {name} of {netlist} has the name of a library cell")
            if top not in defined:
                problems.append(f"flat netlist: no module {top} in {top_netlist}")
            for block in sorted(blocks):
                count = count_instances(ROOT / top_netlist, block)
                if count == 0:
                    problems.append(f"flat netlist: {top} holds no instance of {block}")
                print(f"  {dest}: {top} with {count} instances of {block}, "
                      f"{len(defined)} modules ({', '.join(sorted(defined))}), no name shared")
            with open(out / dest, "w") as target:
                for netlist in [top_netlist, *block_netlists]:
                    with open(ROOT / netlist) as source:
                        shutil.copyfileobj(source, target)
                    target.write("\n")


def check_gds(out, levels, problems):
    try:
        import klayout.db as kdb
    except ImportError as error:
        raise CheckError(f"the GDS check needs the klayout module: {error}")
    print("GDS")
    layouts = {}

    def load(path):
        if path not in layouts:
            layout = kdb.Layout()
            layout.read(str(out / path))
            layouts[path] = layout
        return layouts[path]

    def placed(parent, child):
        count = 0
        for instance in parent.each_inst():
            if instance.cell_index == child.cell_index():
                count += instance.na * instance.nb if instance.is_regular_array() else 1
        return count

    for (level, _), lines in levels:
        for kind, fields in lines:
            if kind == "gds_block":
                top_gds, top_name, block_gds, block_name, netlist = fields
                layout, block_layout = load(top_gds), load(block_gds)
                top = layout.cell(top_name)
                block = layout.cell(block_name)
                own = block_layout.cell(block_name)
                if top is None or block is None or own is None:
                    problems.append(f"{level}: no cell {top_name} or {block_name} in {top_gds}, "
                                    f"or no {block_name} in {block_gds}")
                    continue
                count = placed(top, block)
                expected = count_instances(out / netlist, block_name)
                if count != expected:
                    problems.append(f"{level}: {top_gds} places {block_name} {count} times, the netlist {expected}")
                if layout.dbu != block_layout.dbu or block.bbox() != own.bbox() \
                        or block.child_instances() != own.child_instances():
                    problems.append(f"{level}: {block_name} in {top_gds} is not the layout of {block_gds}")
                print(f"  {top_gds}: {count} placements of {block_name}, each with the "
                      f"{block.child_instances()} instances and the outline of {block_gds}")
            elif kind == "gds_empty":
                top_gds, cell_name = fields
                cell = load(top_gds).cell(cell_name)
                if cell is None:
                    problems.append(f"{level}: no cell {cell_name} in {top_gds}")
                elif not cell.is_empty():
                    problems.append(f"{level}: {cell_name} in {top_gds} is expected empty, as the kit gives it")
                else:
                    print(f"  {top_gds}: {cell_name} is an empty cell, as the kit gives it")


def selftest(levels, work):
    """Copies of the lists with one fault each; every check must catch its own."""
    work.mkdir(parents=True, exist_ok=True)
    empty = work / "empty.v"
    empty.write_text("")
    other = work / "other.odb"
    other.write_text("not the database\n")

    def altered(change):
        copy = []
        for (level, top), lines in levels:
            copy.append(((level, top), [(kind, change(level, kind, list(fields))) for kind, fields in lines]))
        return copy

    def empty_netlist(level, kind, fields):
        if kind == "view" and fields[0] == "verilog" and level == levels[0][0][0]:
            fields[2] = str(empty)
        return fields

    def helper_constraints(level, kind, fields):
        if kind == "view" and fields[0] == "sdc" and fields[1].endswith(".func.ss.sdc"):
            fields[2] = f"constraints/{Path(fields[1]).name.split('.')[0]}.func.sdc"
        return fields

    def stale_database(level, kind, fields):
        if kind == "fresh" and fields[1].endswith("fill.odb"):
            digest = work / f"stale_{level}.sha"
            digest.write_text(f"{'0' * 64}  {fields[1]}\n")
            fields[0] = str(digest)
        return fields

    def wrong_corner(level, kind, fields):
        if kind == "liberty" and fields[2] == "ff":
            fields[2] = "ss"
        return fields

    def clashing_modules(level, kind, fields):
        if kind == "flat":
            fields = fields + [fields[-1]]
        return fields

    cases = [
        ("empty netlist", lambda copy, problems: check_sources(copy, problems), empty_netlist),
        ("constraints that need the helper", lambda copy, problems: check_constraints(copy, problems),
         helper_constraints),
        ("stale database", lambda copy, problems: check_fresh(copy, problems), stale_database),
        ("model of the wrong corner", lambda copy, problems: check_liberty(copy, problems), wrong_corner),
        ("block netlist given twice", lambda copy, problems: write_flat(work, copy, problems), clashing_modules),
    ]
    caught = True
    for name, check, change in cases:
        problems = []
        (work / "verilog").mkdir(exist_ok=True)
        check(altered(change), problems)
        if problems:
            print(f"self-test: {name} caught ({problems[0]})")
        else:
            print(f"self-test: {name} NOT caught")
            caught = False
    shutil.rmtree(work)
    return caught


def commit_note():
    head = subprocess.run(["git", "rev-parse", "HEAD"], cwd=ROOT, capture_output=True, text=True)
    status = subprocess.run(["git", "status", "--porcelain"], cwd=ROOT, capture_output=True, text=True)
    if head.returncode or status.returncode:
        raise CheckError(f"git cannot name the commit: {head.stderr.strip()} {status.stderr.strip()}")
    changed = [line[3:] for line in status.stdout.splitlines()]
    lines = [f"# commit {head.stdout.strip()}"]
    if changed:
        lines.append(f"# working tree dirty: {len(changed)} paths differ from the commit: "
                     + " ".join(changed[:20]) + (" ..." if len(changed) > 20 else ""))
    else:
        lines.append("# working tree clean")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="hand-off folder, emptied first")
    parser.add_argument("--list", action="append", required=True, help="a level's list of views")
    parser.add_argument("--revision", required=True, help="the design's revision, as INFO[31:24] reads it")
    parser.add_argument("--selftest", metavar="WORK",
                        help="also check copies of the lists with one fault each, in the folder WORK")
    args = parser.parse_args()

    problems = []
    try:
        levels = [read_list(ROOT / path) for path in args.list]
        check_sources(levels, problems)
        if problems:
            raise CheckError("views are missing")
        check_constraints(levels, problems)
        check_fresh(levels, problems)
        check_liberty(levels, problems)

        out = ROOT / args.out
        if out.exists():
            shutil.rmtree(out)
        out.mkdir(parents=True)
        names = set()
        entries = []
        for (level, _), lines in levels:
            for kind, fields in lines:
                if kind == "view":
                    view, dest, source = fields
                    if dest in names:
                        raise CheckError(f"{dest} is listed twice")
                    names.add(dest)
                    (out / dest).parent.mkdir(parents=True, exist_ok=True)
                    shutil.copyfile(ROOT / source, out / dest)
                    entries.append((dest, level, source))
                elif kind == "flat":
                    entries.append((fields[0], level, " + ".join(fields[1:])))
        print(f"copied {len(names)} views to {args.out}")
        write_flat(out, levels, problems)
        check_gds(out, levels, problems)

        # parasitics by corner
        notes = []
        for (level, top), lines in levels:
            spefs = [f[1] for k, f in lines if k == "view" and f[0] == "spef"]
            corners = [re.sub(rf"^spef/{re.escape(top)}_(\w+)\.spef$", r"\1", name) for name in spefs]
            if len({sha256(out / name) for name in spefs}) == 1:
                notes.append(f"# parasitics: the {', '.join(corners)} SPEF of {level} are identical, because the "
                             "ASAP7 kit has one set of RC rules (rcx_patterns.rules), so every corner gets the "
                             "same extraction under its own name")
            else:
                notes.append(f"# parasitics: the {', '.join(corners)} SPEF of {level} differ")
        for (level, _), lines in levels:
            for kind, fields in lines:
                if kind == "database":
                    notes.append(f"# {level} layout: {fields[0]}, sha256 {sha256(ROOT / fields[0])}")

        manifest = out / "MANIFEST.tsv"
        with open(manifest, "w") as handle:
            handle.write("# Louvar-CPR hand-off views\n")
            handle.write(f"# revision {args.revision}\n")
            for line in commit_note() + notes:
                handle.write(line + "\n")
            handle.write("# written " + datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
                         + " by scripts/handoff_gather.py\n")
            handle.write("path\tlevel\tbytes\tsha256\tsource\n")
            for dest, level, source in sorted(entries):
                path = out / dest
                size = path.stat().st_size if path.is_file() else 0
                if size == 0:
                    problems.append(f"{dest} is missing or empty in {args.out}")
                    continue
                handle.write(f"{dest}\t{level}\t{size}\t{sha256(path)}\t{source}\n")
        print(f"manifest: {manifest.relative_to(ROOT)}, {len(entries)} files")
        for line in notes:
            print(f"  {line[2:]}")
        if args.selftest and not selftest(levels, ROOT / args.selftest):
            problems.append("a self-test fault went through")
    except (CheckError, OSError, ValueError, StopIteration) as error:
        print(f"handoff: cannot gather: {error}")
        for problem in problems:
            print(f"FAIL {problem}")
        print("FAIL")
        return 2

    for problem in problems:
        print(f"FAIL {problem}")
    print("FAIL" if problems else "PASS")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
