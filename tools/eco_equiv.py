#!/usr/bin/env python3
# Equivalence of a metal ECO with spare flops

import argparse
import os
import re
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.realpath(__file__)))
import equiv  # noqa: E402


def parse_arguments():
    parser = argparse.ArgumentParser(
        description="Prove an ECO's netlist equal to its RTL, the spare flops that it took named as their RTL "
                    "registers, and different from the release's RTL.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--rtl", required=True, help="the ECO's RTL files")
    parser.add_argument("--release-rtl", required=True, help="the release's RTL files")
    parser.add_argument("--spares", required=True, help="the edit's list: spare, cell and, for a flop, its register")
    parser.add_argument("--parameter", default="REVISION")
    parser.add_argument("--revision", required=True)
    parser.add_argument("--old-revision", required=True)
    parser.add_argument("--libs", required=True)
    parser.add_argument("--blackboxes", default="")
    parser.add_argument("--clocks", required=True)
    parser.add_argument("--control-rule", choices=("on", "off"), default="on")
    parser.add_argument("--constants", default="")
    parser.add_argument("--remove-ports", default="")
    parser.add_argument("--latches", default="scan_lockup_*",
                        help="lockup latches of the scan stitch, which the RTL lacks: each becomes a buffer")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=3600)
    return parser.parse_args()


def read_spares(path):
    """Spare flops that the edit took, with the register each stands for."""
    registers = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) == 3:
                registers[fields[0]] = fields[2]
            elif len(fields) != 2:
                equiv.fail(f"{path}: cannot read line: {line.strip()}")
    return registers


def rename_flops(text, registers):
    """Give each taken spare flop its register's name, as the reference calls it."""
    for spare, register in registers.items():
        pattern = re.compile(r"^(\s*SDF\w+\s+)" + re.escape(spare) + r"(\s*\()", re.M)
        text, count = pattern.subn(lambda found: f"{found.group(1)}\\{register}$_DFF_P_ {found.group(2)}", text)
        if count != 1:
            equiv.fail(f"spare flop {spare} found {count} times in the netlist")
        equiv.say(f"spare flop {spare} paired with {register}")
    return text


def bypass_latches(text, pattern):
    """Replace each lockup latch by a buffer from D to Q.

    A lockup latch only passes a scan chain's bit, which scan_en at 0
    deselects, so it cannot change what the check compares."""
    cell = re.compile(r"^(\s*)(DLL\w+_ASAP7_75t_(?:L|R|SL))\s+(\S+)\s*\((.*?)\);", re.M | re.S)
    count = 0

    def replace(found):
        nonlocal count
        if not equiv.fnmatch.fnmatchcase(found.group(3).lstrip("\\"), pattern):
            return found.group(0)
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", found.group(4)))
        if "D" not in pins or "Q" not in pins:
            equiv.fail(f"latch {found.group(3)} has no D or Q connection")
        count += 1
        return f"{found.group(1)}BUFx2_ASAP7_75t_L {found.group(3)} (.A({pins['D']}), .Y({pins['Q']}));"

    return cell.sub(replace, text), count


def reference(arguments, rtl, setting, inputs, work, name):
    """Write the reference of an RTL with the top's parameter set."""
    root = os.path.dirname(os.path.dirname(os.path.realpath(__file__)))
    files = [equiv.real_file(os.path.join(root, path)) for path in rtl.split()]
    libs = [equiv.real_file(os.path.join(root, path)) for path in arguments.libs.split()]
    output = os.path.join(inputs, f"{name}.v")
    command = ["gatesyn", "ref", "-G", setting, "--top", arguments.top, "-o", output,
               "--findings", os.path.join(inputs, f"{name}.findings"), "--threads", str(arguments.threads)]
    for lib in libs:
        command += ["--lib", lib]
    for box in arguments.blackboxes.split():
        command += ["--blackbox", box]
    for port in arguments.remove_ports.split():
        command += ["--remove-port", port]
    equiv.say(f"reference {name}: {len(files)} RTL files with {setting}")
    with open(os.path.join(work, f"{name}.log"), "w") as log:
        if subprocess.run(command + files, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            equiv.fail(f"the reference {name} was not written, see {work}/{name}.log")
    return libs


def check(work, name, reference_name, netlist_name, job_options, physical, paired):
    """Run one check with the chosen reference, and return eqcheck's exit code."""
    write_job = equiv.write_job

    def job_with_reference(path, **options):
        write_job(path, **options)
        with open(path) as handle:
            text = handle.read().replace("'in/ref.v', 'in/ref.v.boxes'", f"'in/{reference_name}.v', 'in/{reference_name}.v.boxes'")
            text = text.replace(f"'{netlist_name}', 'in/ref.v.boxes'", f"'{netlist_name}', 'in/{reference_name}.v.boxes'")
        if paired:
            text = text.replace("mode: replace\n", "mode: replace\nregisters: paired\n")
        with open(path, "w") as handle:
            handle.write(text)

    equiv.write_job = job_with_reference
    try:
        return equiv.run_check(work, name, dict(job_options, netlist=netlist_name), physical)
    finally:
        equiv.write_job = write_job


def main():
    arguments = parse_arguments()
    if shutil.which("eqcheck") is None or shutil.which("gatesyn") is None:
        equiv.fail("eqcheck or gatesyn not found")

    work = os.path.realpath(arguments.work)
    inputs = os.path.join(work, "in")
    for folder in (inputs, os.path.join(work, "out")):
        shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(inputs)

    new = f"{arguments.parameter}={int(arguments.revision, 0)}"
    old = f"{arguments.parameter}={int(arguments.old_revision, 0)}"
    libs = reference(arguments, arguments.rtl, new, inputs, work, "eco")
    reference(arguments, arguments.release_rtl, old, inputs, work, "release")
    reference(arguments, arguments.release_rtl, new, inputs, work, "release_revised")

    constants = {}
    for item in arguments.constants.split():
        name, _, value = item.partition("=")
        if value not in ("0", "1"):
            equiv.fail(f"constant {item} is not NAME=0 or NAME=1")
        constants[name] = value
    ports = arguments.remove_ports.split()

    # netlist copy: taken spares renamed, the other spares and the lockup
    # latches as scan links
    registers = read_spares(arguments.spares)
    if not registers:
        equiv.fail(f"{arguments.spares} names no spare flop")
    with open(equiv.real_file(arguments.netlist)) as handle:
        text = equiv.remove_ports(handle.read(), arguments.top, ports)
    text = rename_flops(text, registers)
    text, spares = equiv.bypass_spare_flops(text, "spare_c*")
    equiv.say(f"{spares} spare flops left unused taken out as scan links")
    text, latches = bypass_latches(text, arguments.latches)
    equiv.say(f"{latches} lockup latches matching {arguments.latches} taken out as scan links")
    with open(os.path.join(inputs, "net.v"), "w") as handle:
        handle.write(text)

    job_options = dict(top=arguments.top, libs=libs, clocks=arguments.clocks.split(),
                       control_rule=arguments.control_rule, constants=constants,
                       threads=arguments.threads, wall=arguments.wall)
    physical = equiv.physical_cells(text)
    # Registers are matched by the search, as in the levels' own checks:
    # eqcheck's one-to-one pairing by name gives no answer on this top
    # (axi_phase, "registers that no name pairs"), on the release's netlist
    # too. The taken spare flops carry their registers' names all the same.
    paired = check(work, "eco", "eco", "in/net.v", job_options, physical, False)
    release = check(work, "release", "release", "in/net.v", job_options, physical, False)
    revised = check(work, "release_revised", "release_revised", "in/net.v", job_options, physical, False)

    names = equiv.VERDICTS
    equiv.say(f"ECO RTL at {arguments.revision}: {names.get(paired, 'not run')}")
    equiv.say(f"release RTL at {arguments.old_revision}: {names.get(release, 'not run')}")
    equiv.say(f"release RTL at {arguments.revision}: {names.get(revised, 'not run')}")
    ok = paired == equiv.EQUIVALENT and release == equiv.DIFFERENT and revised == equiv.DIFFERENT
    print(f"equiv: {arguments.top} ECO: {'PASS' if ok else 'FAIL'}", flush=True)
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
