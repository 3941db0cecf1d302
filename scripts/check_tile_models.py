#!/usr/bin/env python3
"""Tile timing models against flat timing of the routed tile."""

import argparse
import bisect
import fnmatch
import json
import re
import sys
from pathlib import Path

import flat_views
from flat_views import ROOT, CheckError, make_value, run_session

# Show the session's own progress lines too.
flat_views.PROGRESS = flat_views.PROGRESS + ("model paths:",)

# Port groups in order; a port belongs to the first group that matches it.
GROUPS = (
    ("symbols", ("in_valid", "in_data[*]")),
    ("wrap", ("eb_wrap_*", "wb_wrap_*")),
    ("sums", ("*_sum1_*", "*_sum2_*")),
    ("angle and increment", ("eb_angle_*", "angle[*]", "increment[*]")),
    ("scan", ("scan_in*", "scan_out*")),
    ("other", ("*",)),
)
FIGURES = ("setup", "hold", "clock to output", "through")
PS = 1e12
# A report that reaches this many paths may have left some out.
PATH_LIMIT = 1000000


def group_of(port):
    return next(name for name, patterns in GROUPS if any(fnmatch.fnmatchcase(port, p) for p in patterns))


def tolerance(flat):
    return max(1.0, 0.01 * abs(flat))


# Liberty

STATEMENT = re.compile(r"""
    \s*(?:
      (?P<close>\})
    | (?P<group>[\w.]+)\s*\((?P<group_args>[^()]*)\)\s*\{
    | (?P<complex>[\w.]+)\s*\((?P<complex_args>[^()]*)\)\s*;
    | (?P<simple>[\w.]+)\s*:\s*(?P<value>"[^"]*"|[^;{}"]*?)\s*;
    )""", re.X)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = [a.strip().strip('"') for a in args.split(",")] if args.strip() else []
        self.attrs = {}
        self.groups = []

    def children(self, kind):
        return [g for g in self.groups if g.kind == kind]

    def attr(self, name, default=None):
        return self.attrs.get(name, default)


def parse_liberty(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", lambda m: " " * len(m.group(0)) if "\n" not in m.group(0)
                  else "\n" * m.group(0).count("\n"), text, flags=re.S)
    text = text.replace("\\\n", " \n")
    root = Group("file", "")
    stack = [root]
    position = 0
    while True:
        match = STATEMENT.match(text, position)
        if not match:
            if text[position:].strip():
                line = text.count("\n", 0, position) + 1
                rest = text[position:].lstrip()
                line += text[position:].count("\n", 0, len(text[position:]) - len(rest))
                raise CheckError(f"{path}:{line}: unparsed: {rest.splitlines()[0][:80]}")
            break
        position = match.end()
        if match.group("close"):
            if len(stack) == 1:
                raise CheckError(f"{path}: a brace closes nothing near line {text.count(chr(10), 0, position) + 1}")
            stack.pop()
        elif match.group("group"):
            group = Group(match.group("group"), match.group("group_args"))
            stack[-1].groups.append(group)
            stack.append(group)
        elif match.group("complex"):
            stack[-1].attrs.setdefault(match.group("complex"), []).append(match.group("complex_args"))
        else:
            stack[-1].attrs[match.group("simple")] = match.group("value").strip().strip('"')
    if len(stack) != 1:
        raise CheckError(f"{path}: {len(stack) - 1} groups left open at the end")
    libraries = root.children("library")
    if len(libraries) != 1:
        raise CheckError(f"{path} holds {len(libraries)} libraries")
    return libraries[0]


def numbers(text):
    return [float(word) for word in text.replace('"', " ").replace(",", " ").split()]


class Table:
    def __init__(self, group, templates, where):
        template = group.args[0] if group.args else ""
        if template == "scalar":
            self.variables, indices = [], []
        elif template in templates:
            self.variables, indices = templates[template]
        else:
            raise CheckError(f"{where}: unknown template {template}")
        indices = list(indices)
        for number in (1, 2):
            if f"index_{number}" in group.attrs:
                indices[number - 1] = numbers(group.attrs[f"index_{number}"][0])
        rows = [numbers(row) for row in re.findall(r'"([^"]*)"', " ".join(group.attrs.get("values", [])))]
        if not rows:
            raise CheckError(f"{where}: table without values")
        if len(self.variables) == 2 and (len(rows) != len(indices[0]) or any(len(r) != len(indices[1]) for r in rows)):
            raise CheckError(f"{where}: table of {len(rows)} rows does not fit its indices")
        if len(self.variables) == 1:
            rows = [[value] for value in rows[0]]
            if len(rows) != len(indices[0]):
                raise CheckError(f"{where}: table does not fit its index")
        self.indices = indices
        self.rows = rows

    def value(self, point):
        """Linear interpolation, and extrapolation past the edges, at {variable: value}."""
        def axis(index, x):
            if len(index) == 1:
                return 0, 0, 0.0
            k = min(max(bisect.bisect_right(index, x) - 1, 0), len(index) - 2)
            return k, k + 1, (x - index[k]) / (index[k + 1] - index[k])

        if not self.variables:
            return self.rows[0][0]
        try:
            xs = [point[v] for v in self.variables]
        except KeyError as missing:
            raise CheckError(f"no value for table variable {missing}")
        i0, i1, u = axis(self.indices[0], xs[0])
        if len(self.variables) == 1:
            return self.rows[i0][0] * (1 - u) + self.rows[i1][0] * u
        j0, j1, v = axis(self.indices[1], xs[1])
        low = self.rows[i0][j0] * (1 - v) + self.rows[i0][j1] * v
        high = self.rows[i1][j0] * (1 - v) + self.rows[i1][j1] * v
        return low * (1 - u) + high * u


def read_model(path, cell_name):
    """Arcs of the model by (figure, port, related port, edge, side), and the pins by direction."""
    library = parse_liberty(path)
    if library.attr("time_unit") != "1ps":
        raise CheckError(f"{path}: time unit {library.attr('time_unit')}, expected 1ps")
    if [a.replace(" ", "") for a in library.attrs.get("capacitive_load_unit", [])] != ["1,fF"]:
        raise CheckError(f"{path}: capacitive load unit is not 1 fF")
    templates = {}
    for template in library.children("lu_table_template"):
        variables, indices = [], []
        for number in (1, 2, 3):
            if f"variable_{number}" in template.attrs:
                variables.append(template.attrs[f"variable_{number}"])
                indices.append(numbers(template.attrs[f"index_{number}"][0]))
        templates[template.args[0]] = (variables, indices)
    cells = [c for c in library.children("cell") if c.args == [cell_name]]
    if len(cells) != 1:
        raise CheckError(f"{path} has no cell {cell_name}")
    arcs = {}
    pins = {}
    members = [pin for bus in cells[0].children("bus") for pin in bus.children("pin")]
    for pin in cells[0].children("pin") + members:
        name = pin.args[0]
        pins[name] = pin.attr("direction")
        for timing in pin.children("timing"):
            kind = timing.attr("timing_type", "combinational")
            related = timing.attr("related_pin")
            side = "early" if "sdf_cond" in timing.attrs else "late"
            where = f"{path}: pin {name} {kind} from {related}"
            tables = {t.kind: Table(t, templates, where) for t in timing.groups}
            if kind in ("setup_rising", "hold_rising"):
                figure = kind.split("_")[0]
                for edge in ("rise", "fall"):
                    if f"{edge}_constraint" not in tables:
                        raise CheckError(f"{where}: no {edge}_constraint")
                    if related != "clk":
                        raise CheckError(f"{where}: check against {related} is not handled")
                    arcs[(figure, name, "clk", edge, "")] = {"table": tables[f"{edge}_constraint"]}
            elif kind in ("rising_edge", "combinational"):
                figure = "clock to output" if kind == "rising_edge" else "through"
                for edge in ("rise", "fall"):
                    if f"cell_{edge}" not in tables:
                        raise CheckError(f"{where}: no cell_{edge}")
                    if figure == "through":
                        key = (figure, related, name, edge, side)
                    elif related == "clk":
                        key = (figure, name, "clk", edge, side)
                    else:
                        raise CheckError(f"{where}: clock edge arc from {related} is not handled")
                    if key in arcs:
                        raise CheckError(f"{where}: arc given twice")
                    arcs[key] = {"table": tables[f"cell_{edge}"], "pin_cap": float(pin.attr("capacitance"))}
            elif kind in ("min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"):
                continue
            else:
                raise CheckError(f"{where}: timing type {kind} is not handled")
    return arcs, pins


# flat paths

def read_paths(path):
    """Ports, clock ports and the reports of the session, by head."""
    text = Path(path).read_text()
    lines = text.split("\n")
    ports, clocks, reports = {}, set(), {}
    head, body, ended = None, [], False

    def close():
        if head is None:
            return
        document = "\n".join(body).strip()
        if not document:
            raise CheckError(f"{path}: report '{head}' is empty")
        try:
            reports[head] = json.loads(document)["checks"]
        except (ValueError, KeyError) as error:
            raise CheckError(f"{path}: report '{head}' is not a list of checks: {error}")

    for number, line in enumerate(lines, 1):
        if line.startswith("# "):
            words = line[2:].split()
            if words[:2] == ["model", "paths"]:
                continue
            close()
            head, body = None, []
            if words[0] == "clock" and len(words) == 2:
                clocks.add(words[1])
            elif words[0] == "port" and len(words) == 3 and words[2] in ("input", "output", "power", "ground"):
                if words[2] in ("input", "output"):
                    ports[words[1]] = words[2]
            elif words[0] == "report" and len(words) == 5:
                head = tuple(words[1:])
            elif words == ["end"]:
                ended = True
            else:
                raise CheckError(f"{path}:{number}: unparsed line: {line}")
        elif head is not None:
            body.append(line)
        elif line.strip():
            raise CheckError(f"{path}:{number}: unparsed line: {line[:80]}")
    close()
    if not ended:
        raise CheckError(f"{path} stops before its end line")
    if not ports or not clocks:
        raise CheckError(f"{path} names no ports or no clock")
    return ports, clocks, reports


def flat_figures(ports, clocks, reports, path):
    """Worst flat figure by key, with the path that gives it and the slew at its start, and the keys left out."""
    figures, skipped = {}, {}

    def keep(key, value, detail, slew):
        if key not in figures or value > figures[key][0]:
            figures[key] = (value, detail, slew)

    for (kind, port, edge, delay), checks in reports.items():
        where = f"{path}: report {kind} {port} {edge} {delay}"
        if len(checks) >= PATH_LIMIT:
            raise CheckError(f"{where} reached {PATH_LIMIT} paths")
        side = "late" if delay == "max" else "early"
        for check in checks:
            kind_of_check = check.get("type")
            if kind_of_check not in ("check", "path_delay", "output_delay"):
                raise CheckError(f"{where}: path of type {kind_of_check} is not handled")
            start = check["source_path"][0]
            arrival = check["data_arrival_time"] * PS
            endpoint = check["endpoint"]
            to_register = "/" in endpoint
            if kind == "from":
                if not to_register:
                    continue
                if start["pin"] != port:
                    raise CheckError(f"{where}: path starts at {start['pin']}")
                data = arrival - start["arrival"] * PS
                target = check.get("target_clock_path") or []
                if not target:
                    # A bound that ignores clock latency gives no capture
                    # clock path, so there is no figure to compare.
                    figure = "setup" if delay == "max" else "hold"
                    skipped[(figure, port, "clk", edge, "")] = f"bound to {endpoint} ignores clock latency"
                    continue
                latency = target[-1]["arrival"] * PS
                margin = check["margin"] * PS
                if delay == "max":
                    keep(("setup", port, "clk", edge, ""), data - latency + margin, endpoint, start["slew"] * PS)
                else:
                    keep(("hold", port, "clk", edge, ""), latency - data - margin, endpoint, start["slew"] * PS)
            elif kind == "through":
                if to_register:
                    raise CheckError(f"{where}: path ends at {endpoint}, not at an output")
                if start["pin"] != port:
                    raise CheckError(f"{where}: path starts at {start['pin']}")
                value = arrival - start["arrival"] * PS
                if delay == "min":
                    value = -value
                keep(("through", port, endpoint, edge, side), value, f"{port} to {endpoint}", start["slew"] * PS)
            elif kind == "to":
                if endpoint != port:
                    raise CheckError(f"{where}: path ends at {endpoint}")
                source = check.get("source_clock_path") or []
                if check.get("source_clock_edge") != "rise" or not source or source[0]["pin"] not in clocks:
                    raise CheckError(f"{where}: path is not launched by a rising clock at a clock port")
                value = arrival if delay == "max" else -arrival
                keep(("clock to output", port, "clk", edge, side), value, check["startpoint"], source[0]["slew"] * PS)
            else:
                raise CheckError(f"{where}: unknown report kind {kind}")
    # Early figures were kept as negatives so that the least delay wins.
    figures = {key: ((-value if key[4] == "early" else value), detail, slew)
               for key, (value, detail, slew) in figures.items() if key not in skipped}

    # Inputs that the constraints time late but never early, such as those
    # with a false hold path, leave the model's early arcs with nothing to
    # compare.
    timed = {}
    for (kind, port, _, delay), checks in reports.items():
        if kind in ("from", "through") and checks:
            timed.setdefault(port, set()).add(delay)
    untimed_early = {port for port, delays in timed.items() if delays == {"max"}}
    for port in untimed_early:
        skipped[("early arcs", port, "", "", "")] = "the constraints time no early path from it"
    return figures, skipped


def label(key):
    figure, first, second, edge, side = key
    words = [figure, first] + (["to", second] if figure == "through" else []) + [edge, side]
    return " ".join(word for word in words if word)


# constraints

def read_constraints(sdc):
    """Output load and cell derates of the constraints."""
    loads, derates = [], {}
    for number, line in enumerate(Path(sdc).read_text().splitlines(), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "set_load":
            if len(words) != 3 or words[2] != "[all_outputs]":
                raise CheckError(f"{sdc}:{number}: set_load form is not handled: {line}")
            loads.append(float(words[1]))
        elif words[0] == "set_timing_derate":
            options = set(words[1:]) - {"-early", "-late", "-cell_delay", "-net_delay"}
            if len(options) != 1:
                raise CheckError(f"{sdc}:{number}: set_timing_derate form is not handled: {line}")
            if "-cell_delay" in words:
                side = "early" if "-early" in words else "late"
                derates[side] = float(options.pop())
    if len(loads) != 1 or set(derates) != {"early", "late"}:
        raise CheckError(f"{sdc} gives {len(loads)} output loads and cell derates {sorted(derates)}")
    return loads[0], derates


# comparison

def compare(arcs, figures, skipped, load, derates):
    """Rows of the comparison and the failures, by the group of each arc's port."""
    rows, failures = [], []
    for key in sorted(figures):
        flat, detail, slew = figures[key]
        figure, port, _, _, side = key
        group = group_of(port)
        arc = arcs.get(key)
        if arc is None:
            failures.append((group, f"{label(key)}: flat path ({detail}) has no arc in the model"))
            continue
        if figure in ("setup", "hold"):
            model = arc["table"].value({"related_pin_transition": 0.0, "constrained_pin_transition": slew})
        else:
            # The parent's timer derates the arc as it does any cell's, so
            # the model is compared as derated.
            point = {"input_net_transition": slew, "total_output_net_capacitance": load + arc["pin_cap"]}
            model = arc["table"].value(point) * derates[side]
        difference = model - flat
        limit = tolerance(flat)
        ok = abs(difference) <= limit
        rows.append((group, figure, label(key), model, flat, difference, limit, ok, detail))
        if not ok:
            failures.append((group, f"{label(key)}: model {model:.2f} ps, flat {flat:.2f} ps ({detail}), "
                                    f"{difference:+.2f} against {limit:.2f} allowed"))
    untimed_early = {key[1] for key in skipped if key[0] == "early arcs"}
    for key in sorted(set(arcs) - set(figures) - set(skipped)):
        if key[4] == "early" and key[1] in untimed_early:
            continue
        failures.append((group_of(key[1]), f"{label(key)}: model arc has no flat path"))
    return rows, failures


def summarize(corner, rows, failures, report):
    print(f"{corner}: {len(rows)} figures compared")
    print(f"  {'group':22} {'figure':16} {'count':>6} {'worst diff ps':>14}  worst")
    for group, _ in GROUPS:
        for figure in FIGURES:
            chosen = [r for r in rows if r[0] == group and r[1] == figure]
            if not chosen:
                continue
            worst = max(chosen, key=lambda r: abs(r[5]) / r[6])
            print(f"  {group:22} {figure:16} {len(chosen):6d} {worst[5]:+14.2f}  {worst[2]} "
                  f"(model {worst[3]:.2f}, flat {worst[4]:.2f})")
    with open(report, "w") as handle:
        handle.write("group\tfigure\tarc\tmodel_ps\tflat_ps\tdifference_ps\tallowed_ps\tresult\tflat_path\n")
        for group, figure, label, model, flat, difference, limit, ok, detail in rows:
            handle.write(f"{group}\t{figure}\t{label}\t{model:.3f}\t{flat:.3f}\t{difference:+.3f}\t{limit:.3f}\t"
                         f"{'pass' if ok else 'FAIL'}\t{detail}\n")
    print(f"  every figure: {report}")
    by_group = {}
    for group, message in failures:
        by_group.setdefault(group, []).append(message)
    return by_group


# self-test

def altered_copies(source, work):
    """Copies of a model, each with one fault, and the message each must cause."""
    text = Path(source).read_text()
    pin = re.search(r'^\s*pin\("in_valid"\) \{', text, re.M)
    if not pin:
        raise CheckError(f"self-test: no pin in_valid in {source}")
    setup = re.compile(r'timing_type : setup_rising;\s*rise_constraint\(\w+\) \{\s*values\("(-?[\d.]+)')
    found = setup.search(text, pin.end())
    if not found:
        raise CheckError(f"self-test: no setup table of in_valid in {source}")
    start, end = found.span(1)
    shifted = text[:start] + f"{float(found.group(1)) + 5:.2f}" + text[end:]
    first = work / "selftest_shifted.lib"
    first.write_text(shifted)

    hold = re.compile(r'^(\s*)timing\(\) \{\s*related_pin : "clk";\s*timing_type : hold_rising;.*?^\1\}\n', re.M | re.S)
    pin = re.search(r'^\s*pin\("in_data\[0\]"\) \{', text, re.M)
    found = hold.search(text, pin.end()) if pin else None
    if not found:
        raise CheckError(f"self-test: no hold arc of in_data[0] in {source}")
    second = work / "selftest_missing.lib"
    second.write_text(text[:found.start()] + text[found.end():])

    third = work / "selftest_garbled.lib"
    third.write_text(text.replace("  cell (", "  cell ? (", 1))
    return [(first, "shifted setup of in_valid", "setup in_valid rise"),
            (second, "hold arc of in_data[0] taken out", "hold in_data[0] rise"),
            (third, "garbled cell line", "unparsed")]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", default="cpr_tile")
    parser.add_argument("--db", required=True, help="routed database of the tile")
    parser.add_argument("--sdc", required=True, help="constraints without set_driving_cell")
    parser.add_argument("--model", action="append", default=[], metavar="CORNER=LIB", required=True)
    parser.add_argument("--spef", action="append", default=[], metavar="CORNER=SPEF", required=True)
    parser.add_argument("--out", default="build/checks/models")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for each tool session")
    parser.add_argument("--keep-paths", action="store_true", help="keep the sessions' path reports")
    parser.add_argument("--selftest", action="store_true",
                        help="also check copies of the SS model with one arc shifted, one missing and one garbled")
    args = parser.parse_args()

    out = ROOT / args.out
    out.mkdir(parents=True, exist_ok=True)
    failed = {}
    selftest_ok = True
    try:
        models = dict(item.split("=", 1) for item in args.model)
        spefs = dict(item.split("=", 1) for item in args.spef)
        if set(models) != set(spefs):
            raise CheckError(f"models at {sorted(models)} but parasitics at {sorted(spefs)}")
        for path in [args.db, args.sdc, *models.values(), *spefs.values()]:
            if not (ROOT / path).is_file() or (ROOT / path).stat().st_size == 0:
                raise CheckError(f"no file {path}")
        if re.search(r"^\s*set_driving_cell\b", (ROOT / args.sdc).read_text(), re.M):
            raise CheckError(f"{args.sdc} still sets a driving cell")
        cell = make_value("TOP", args.level)
        load, derates = read_constraints(ROOT / args.sdc)
        print(f"models of {cell} from {args.db} with {args.sdc}")
        print(f"output load {load} fF, cell derates early {derates['early']} late {derates['late']}")
        print("tolerance: 1% or 1 ps, whichever is larger")
        kept = {}
        for corner in models:
            paths = out / f"paths_{corner}.txt"
            paths.unlink(missing_ok=True)
            print(f"session at {corner}: {args.db}, {spefs[corner]}")
            settings = {
                "LEFS": make_value("LEFS", args.level), "MODEL_LIBS": make_value(f"LIBS_{corner.upper()}", args.level),
                "MODEL_DB": args.db, "MODEL_SDC": args.sdc, "MODEL_SPEF": spefs[corner],
                "MODEL_CORNER": corner, "MODEL_PATHS": str(paths),
            }
            run_session(args.level, ROOT / "scripts" / "check_tile_models.tcl", out / f"session_{corner}.log",
                        settings, args.timeout)
            if not paths.is_file():
                raise CheckError(f"the session wrote no {paths}")
            ports, clocks, reports = read_paths(paths)
            if clocks != {"clk"}:
                raise CheckError(f"{paths} names the clock ports {sorted(clocks)}, expected clk alone")
            figures, skipped = flat_figures(ports, clocks, reports, paths)
            if not args.keep_paths:
                paths.unlink()
            print(f"  {len(reports)} reports, {len(figures)} flat figures over {len(ports)} ports")
            arcs, pins = read_model(ROOT / models[corner], cell)
            if pins != ports:
                raise CheckError(f"{models[corner]} has other ports than the database: "
                                 f"{sorted(set(pins.items()) ^ set(ports.items()))[:5]}")
            print(f"  model {models[corner]}: {len(arcs)} arcs")
            rows, failures = compare(arcs, figures, skipped, load, derates)
            failed[corner] = summarize(corner, rows, failures, out / f"models_{corner}.tsv")
            for key, reason in sorted(skipped.items()):
                print(f"  not compared: {label(key)}, {reason}")
            kept[corner] = (figures, skipped, failures)

        if args.selftest:
            corner = "ss" if "ss" in models else sorted(models)[0]
            figures, skipped, clean = kept[corner]
            clean_messages = {message for _, message in clean}
            for path, name, expected in altered_copies(ROOT / models[corner], out):
                try:
                    arcs, _ = read_model(path, cell)
                    _, found = compare(arcs, figures, skipped, load, derates)
                    new = [m for _, m in found if m not in clean_messages and m.startswith(expected)]
                except CheckError as error:
                    new = [str(error)] if expected == "unparsed" and "unparsed" in str(error) else []
                if new:
                    print(f"self-test: {name} caught ({new[0]})")
                else:
                    print(f"self-test: {name} NOT caught")
                    selftest_ok = False
                path.unlink()
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"check_tile_models: cannot check: {error}")
        print("FAIL")
        return 2

    status = 0
    for corner, by_group in failed.items():
        for group, messages in by_group.items():
            print(f"FAIL {corner} {group}: {len(messages)} figures")
            for message in messages[:10]:
                print(f"  {message}")
            if len(messages) > 10:
                print(f"  and {len(messages) - 10} more")
            status = 1
    if not selftest_ok:
        status = 1
    print("FAIL" if status else "PASS")
    return status


if __name__ == "__main__":
    sys.exit(main())
