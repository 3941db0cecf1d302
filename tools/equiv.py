#!/usr/bin/env python3
# Equivalence check in eqcheck

import argparse
import fnmatch
import json
import os
import re
import shutil
import subprocess
import sys
import time

# Exit codes of eqcheck
EQUIVALENT = 0
DIFFERENT = 1
VERDICTS = {0: "equivalent", 1: "not equivalent", 2: "no answer", 3: "netlist refused",
            4: "job, library or reference refused", 5: "eqcheck could not run"}

# Gate pairs with the same pins and another function, for the selftest
MUTATIONS = [("AND2x2", "OR2x2"), ("OR2x2", "AND2x2"), ("NAND2x1", "NOR2x1"),
             ("NOR2x1", "NAND2x1"), ("XOR2x1", "XNOR2x1"), ("XNOR2x1", "XOR2x1")]


def say(message):
    print(f"equiv: {message}", flush=True)


def fail(message, status=2):
    print(f"equiv: FAIL: {message}", file=sys.stderr, flush=True)
    sys.exit(status)


def parse_arguments():
    parser = argparse.ArgumentParser(description="Prove a netlist equal to the RTL with eqcheck.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True, help="netlist under check")
    parser.add_argument("--rtl", required=True, help="RTL files, separated by spaces")
    parser.add_argument("--libs", required=True, help="Liberty files, macros last")
    parser.add_argument("--blackboxes", default="", help="modules kept as boxes and compared at their pins")
    parser.add_argument("--clocks", required=True)
    parser.add_argument("--control-rule", choices=("on", "off"), default="on",
                        help="off where the RTL derives clocks of its own")
    parser.add_argument("--constants", default="", help="inputs held during the check, as NAME=0 or NAME=1")
    parser.add_argument("--remove-ports", default="", help="outputs left out of both designs")
    parser.add_argument("--spare-flops", default="spare_c*",
                        help="spare flops, which the RTL lacks: each becomes a buffer from SI to QN")
    parser.add_argument("--work", required=True, help="working folder, whose in and out folders are emptied first")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=3600, help="time budget in seconds")
    parser.add_argument("--selftest", action="store_true",
                        help="check the netlist, then a copy with one gate changed, which has to fail")
    return parser.parse_args()


def real_file(path):
    resolved = os.path.realpath(path)
    if not os.path.isfile(resolved):
        fail(f"no file {path}")
    return resolved


def quoted_list(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def remove_ports(text, top, ports):
    """Take outputs out of the top module's header, and keep them as wires."""
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        fail(f"no module {top} in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            fail(f"no port {port} on {top}")
    kept = ", ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        found = declaration.search(text)
        if not found:
            fail(f"no output declaration of {port}")
        wire_declared = re.search(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;", text, re.M)
        replacement = "" if wire_declared else f"{found.group(1)}wire{found.group(2)}{port};"
        text = text[:found.start()] + replacement + text[found.end():]
    return text


def bypass_spare_flops(text, pattern):
    """Replace each spare scan flop by a buffer from its scan input to its output.

    A spare flop's data input is tied and its output reaches only the next
    scan input, which scan_en at 0 deselects, so it is unobservable in the
    mode that the check compares. The checker cannot pair it with an RTL
    register, so it is taken out; its scan link stays as a wire."""
    cell = re.compile(r"^(\s*)(SDF\w+_ASAP7_75t_(?:L|R|SL))\s+(\S+)\s*\((.*?)\);", re.M | re.S)
    count = 0

    def replace(found):
        nonlocal count
        name = found.group(3).lstrip("\\")
        if not fnmatch.fnmatchcase(name, pattern):
            return found.group(0)
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", found.group(4)))
        if "SI" not in pins or "QN" not in pins:
            fail(f"spare flop {name} has no SI or QN connection")
        count += 1
        return f"{found.group(1)}BUFx2_ASAP7_75t_L {found.group(3)} (.A({pins['SI']}), .Y({pins['QN']}));"

    return cell.sub(replace, text), count


def mutate(text):
    """Give one gate of the netlist another function with the same pins."""
    for original, changed in MUTATIONS:
        cell = re.compile(r"^(\s*)" + original + r"(_ASAP7_75t_(?:L|R|SL))(\s+\S+\s*\()", re.M)
        found = cell.search(text)
        if found:
            instance = found.group(3).strip(" (")
            text = text[:found.start()] + found.group(1) + changed + found.group(2) + found.group(3) + \
                text[found.end():]
            return text, f"{instance} from {original} to {changed}"
    fail("no gate for the selftest to change")


def write_job(path, top, libs, clocks, control_rule, constants, threads, wall, netlist, output):
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        f"  - ['{netlist}', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{top}'",
        f"liberty_files: {quoted_list(libs)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted_list(clocks)}",
    ]
    # Without the rule, pulses on clocks and clears and clock crossings go
    # unchecked.
    if control_rule == "off":
        lines.append("control_rule: off")
    if constants:
        pairs = ", ".join(f"{name}: {value}" for name, value in constants.items())
        lines.append(f"constants: {{{pairs}}}")
    lines += [
        f"threads: {threads}",
        f"budget_wall_s: {wall}",
        f"report_json: '{output}/report.json'",
        f"log_file: '{output}/eqcheck.log'",
    ]
    with open(path, "w") as job:
        job.write("\n".join(lines) + "\n")


def physical_cells(text):
    """Count instances without connections, such as taps and fillers."""
    return len(re.findall(r"^\s*[A-Za-z_]\w*\s+\S+\s*\(\s*\)\s*;", text, re.M))


def run_check(work, name, job_options, physical):
    output = f"out/{name}"
    os.makedirs(os.path.join(work, output), exist_ok=True)
    job = os.path.join(work, f"{name}.yaml")
    write_job(job, output=output, **job_options)

    say(f"{name}: eqcheck --config {name}.yaml in {work}")
    start = time.monotonic()
    with open(os.path.join(work, f"{name}.log"), "w") as log:
        status = subprocess.run(["eqcheck", "--config", f"{name}.yaml"], cwd=work,
                                stdout=log, stderr=subprocess.STDOUT).returncode
    seconds = time.monotonic() - start

    verdict = ""
    report = os.path.join(work, output, "report.json")
    if os.path.isfile(report):
        with open(report) as handle:
            result = json.load(handle)
        compared = result.get("comparison", {}).get("compare_points_compared", "?")
        verdict = f", {compared} points compared: {result.get('verdict', '')}"
        # Only cells without connections may be dropped from either design.
        dropped = result.get("counted", {}).get("instances_dropped")
        if status == EQUIVALENT and not dropped:
            say(f"{name}: the report gives no count of dropped instances")
            status = 2
        elif status == EQUIVALENT and (dropped[0] != 0 or dropped[1] > physical):
            say(f"{name}: {dropped[0]} instances dropped from the reference and {dropped[1]} from the "
                f"netlist, which has {physical} cells without connections")
            status = 2
        if status == EQUIVALENT:
            say(f"{name}: {result.get('claim', '')}")
        for difference in result.get("comparison", {}).get("differences", [])[:5]:
            say(f"{name}: differs at {difference.get('candidate', '?')} after {difference.get('frames', '?')} cycles")
    elif status == EQUIVALENT:
        say(f"{name}: eqcheck passed but wrote no report")
        status = 2
    say(f"{name}: exit {status} ({VERDICTS.get(status, 'unknown')}) after {seconds:.0f} s{verdict}")
    return status


def main():
    arguments = parse_arguments()
    if shutil.which("eqcheck") is None or shutil.which("gatesyn") is None:
        fail("eqcheck or gatesyn not found")

    work = os.path.realpath(arguments.work)
    inputs = os.path.join(work, "in")
    for folder in (inputs, os.path.join(work, "out")):
        shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(inputs)

    root = os.path.dirname(os.path.dirname(os.path.realpath(__file__)))
    rtl = [real_file(os.path.join(root, path)) for path in arguments.rtl.split()]
    libs = [real_file(os.path.join(root, path)) for path in arguments.libs.split()]
    netlist = real_file(arguments.netlist)
    ports = arguments.remove_ports.split()
    constants = {}
    for item in arguments.constants.split():
        name, _, value = item.partition("=")
        if value not in ("0", "1"):
            fail(f"constant {item} is not NAME=0 or NAME=1")
        constants[name] = value

    # reference from the RTL
    say(f"reference of {arguments.top} from {len(rtl)} RTL files")
    command = ["gatesyn", "ref", "--top", arguments.top, "-o", os.path.join(inputs, "ref.v"),
               "--findings", os.path.join(inputs, "ref.findings"), "--threads", str(arguments.threads)]
    for lib in libs:
        command += ["--lib", lib]
    for box in arguments.blackboxes.split():
        command += ["--blackbox", box]
    for port in ports:
        command += ["--remove-port", port]
    with open(os.path.join(work, "ref.log"), "w") as log:
        if subprocess.run(command + rtl, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            fail(f"the reference was not written, see {work}/ref.log")

    # Every x of the reference has to be matched for all its values, so
    # findings of x or undriven nets can fail a good netlist. Show them.
    with open(os.path.join(inputs, "ref.findings")) as handle:
        kinds = [line.split()[0] for line in handle if line.strip()]
    notable = {kind: kinds.count(kind) for kind in sorted(set(kinds)) if kind not in ("wire", "memory", "module", "file")}
    say("reference findings: " + (", ".join(f"{kind} {count}" for kind, count in notable.items()) or "none"))

    # netlist copy without the removed ports
    with open(netlist) as handle:
        text = remove_ports(handle.read(), arguments.top, ports)
    text, spares = bypass_spare_flops(text, arguments.spare_flops)
    say(f"{spares} spare flops matching {arguments.spare_flops} taken out as scan links")
    with open(os.path.join(inputs, "net.v"), "w") as handle:
        handle.write(text)
    say(f"netlist {netlist}, without {' '.join(ports) or 'no port'}")

    job_options = dict(top=arguments.top, libs=libs, clocks=arguments.clocks.split(),
                       control_rule=arguments.control_rule, constants=constants,
                       threads=arguments.threads, wall=arguments.wall)
    status = run_check(work, "check", dict(job_options, netlist="in/net.v"), physical_cells(text))
    if not arguments.selftest:
        print(f"equiv: {arguments.top}: {'PASS' if status == EQUIVALENT else 'FAIL'}", flush=True)
        return 0 if status == EQUIVALENT else 1

    # selftest on a changed gate
    mutant, change = mutate(text)
    with open(os.path.join(inputs, "mutant.v"), "w") as handle:
        handle.write(mutant)
    say(f"selftest: {change}")
    mutant_status = run_check(work, "mutant", dict(job_options, netlist="in/mutant.v"), physical_cells(mutant))
    caught = status == EQUIVALENT and mutant_status == DIFFERENT
    print(f"equiv: {arguments.top} selftest: {'PASS' if caught else 'FAIL'} "
          f"(netlist exit {status}, changed netlist exit {mutant_status})", flush=True)
    return 0 if caught else 1


if __name__ == "__main__":
    sys.exit(main())
