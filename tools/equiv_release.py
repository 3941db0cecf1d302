#!/usr/bin/env python3
# Equivalence of the top's RTL with a release's, in eqcheck

import argparse
import os
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.realpath(__file__)))
import equiv  # noqa: E402
from equiv import EQUIVALENT, DIFFERENT, fail, say  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.realpath(__file__)))


def parse_arguments():
    parser = argparse.ArgumentParser(description="Prove the top's RTL equal to a release's patched RTL.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--rtl", required=True, help="the top's RTL files now, separated by spaces")
    parser.add_argument("--release", required=True, help="the release's commit")
    parser.add_argument("--patches", default="", help="patches of the release's RTL at that commit, in order")
    parser.add_argument("--new-files", default="", help="files of --rtl that the release lacks")
    parser.add_argument("--same-files", default="", help="files that must be byte-identical to the release's")
    parser.add_argument("--libs", required=True)
    parser.add_argument("--blackboxes", default="")
    parser.add_argument("--clocks", required=True)
    parser.add_argument("--control-rule", choices=("on", "off"), default="on")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=3600)
    parser.add_argument("--selftest", metavar="FILE=SED",
                        help="also check a copy of FILE changed by the sed expression, which has to fail")
    return parser.parse_args()


def git_show(commit, path):
    result = subprocess.run(["git", "show", f"{commit}:{path}"], cwd=ROOT, capture_output=True)
    if result.returncode:
        fail(f"no {path} at {commit}: {result.stderr.decode().strip()}")
    return result.stdout


def reference(folder, files, libs, top, blackboxes, threads):
    """Write the reference of one side as in/ref.v below folder."""
    os.makedirs(os.path.join(folder, "in"), exist_ok=True)
    command = ["gatesyn", "ref", "--top", top, "-o", os.path.join(folder, "in", "ref.v"),
               "--findings", os.path.join(folder, "in", "ref.findings"), "--threads", str(threads)]
    for lib in libs:
        command += ["--lib", lib]
    for box in blackboxes:
        command += ["--blackbox", box]
    with open(os.path.join(folder, "ref.log"), "w") as log:
        if subprocess.run(command + files, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            fail(f"the reference was not written, see {folder}/ref.log")
    with open(os.path.join(folder, "in", "ref.findings")) as handle:
        kinds = [line.split()[0] for line in handle if line.strip()]
    notable = {kind: kinds.count(kind) for kind in sorted(set(kinds)) if kind not in ("wire", "memory", "module", "file")}
    say(f"reference of {top} from {len(files)} files in {folder}, findings: "
        + (", ".join(f"{kind} {count}" for kind, count in notable.items()) or "none"))


def synthesize(folder, files, libs, top, blackboxes, threads):
    """Map the sources to cells, every register kept under its own name and polarity."""
    os.makedirs(folder, exist_ok=True)
    netlist = os.path.join(folder, f"{top}.v")
    command = ["gatesyn", "--top", top, "--threads", str(threads), "--same-polarity", "--registers", "keep",
               "-o", netlist]
    for lib in libs:
        command += ["--lib", lib]
    for box in blackboxes:
        command += ["--blackbox", box]
    with open(os.path.join(folder, "synth.log"), "w") as log:
        if subprocess.run(command + files, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            fail(f"synthesis failed, see {folder}/synth.log")
    say(f"synthesized {top} from {len(files)} files into {netlist}")
    return netlist


def compare(folder, netlist, arguments, libs):
    """eqcheck of the netlist against the reference in folder/in/ref.v."""
    shutil.copyfile(netlist, os.path.join(folder, "in", "net.v"))
    options = dict(top=arguments.top, libs=libs, clocks=arguments.clocks.split(), control_rule=arguments.control_rule,
                   constants={}, threads=arguments.threads, wall=arguments.wall, netlist="in/net.v")
    with open(netlist) as handle:
        physical = equiv.physical_cells(handle.read())
    return equiv.run_check(folder, "check", options, physical)


def main():
    arguments = parse_arguments()
    if shutil.which("eqcheck") is None or shutil.which("gatesyn") is None:
        fail("eqcheck or gatesyn not found")

    work = os.path.realpath(arguments.work)
    for folder in ("synth", "release", "release_rtl", "present_rtl", "bad"):
        shutil.rmtree(os.path.join(work, folder), ignore_errors=True)
    libs = [equiv.real_file(os.path.join(ROOT, path)) for path in arguments.libs.split()]
    blackboxes = arguments.blackboxes.split()
    files = arguments.rtl.split()
    new_files = arguments.new_files.split()

    # files that the release left as they are
    same = arguments.same_files.split()
    changed = [path for path in same
               if git_show(arguments.release, path) != open(os.path.join(ROOT, path), "rb").read()]
    for path in changed:
        say(f"{path} differs from {arguments.release}")
    say(f"{len(same) - len(changed)} of {len(same)} files byte-identical to {arguments.release}")

    # the release's sources with its patches
    release = os.path.join(work, "release")
    release_files = []
    for path in files:
        if path in new_files:
            continue
        os.makedirs(os.path.dirname(os.path.join(release, path)), exist_ok=True)
        with open(os.path.join(release, path), "wb") as handle:
            handle.write(git_show(arguments.release, path))
        release_files.append(os.path.join(release, path))
    for patch in arguments.patches.split():
        result = subprocess.run(["patch", "-p1", "--no-backup-if-mismatch", "-d", release],
                                input=git_show(arguments.release, patch), capture_output=True)
        say(f"{patch} at {arguments.release}: " + " ".join(result.stdout.decode().split()))
        if result.returncode:
            fail(f"{patch} does not apply: {result.stderr.decode().strip()}")
    say(f"release {arguments.release}: {len(release_files)} files in {release}")

    # Both sides' RTL against one netlist of the present sources, since
    # eqcheck takes a reference on one side only.
    present = [equiv.real_file(os.path.join(ROOT, path)) for path in files]
    netlist = synthesize(os.path.join(work, "synth"), present, libs, arguments.top, blackboxes, arguments.threads)
    reference(os.path.join(work, "release_rtl"), release_files, libs, arguments.top, blackboxes, arguments.threads)
    reference(os.path.join(work, "present_rtl"), present, libs, arguments.top, blackboxes, arguments.threads)
    with open(os.path.join(work, "release_rtl", "in", "ref.v.boxes")) as first, \
            open(os.path.join(work, "present_rtl", "in", "ref.v.boxes")) as second:
        if first.read() != second.read():
            fail("the black boxes of the present RTL differ from the release's")
    to_release = compare(os.path.join(work, "release_rtl"), netlist, arguments, libs)
    to_present = compare(os.path.join(work, "present_rtl"), netlist, arguments, libs)
    passed = to_release == EQUIVALENT and to_present == EQUIVALENT and not changed
    say(f"netlist against the release's RTL: exit {to_release}, against the present RTL: exit {to_present}")
    if not arguments.selftest:
        print(f"equiv-release: {arguments.top} against {arguments.release}: {'PASS' if passed else 'FAIL'}", flush=True)
        return 0 if passed else 1

    # selftest on a changed copy of one source
    target, _, expression = arguments.selftest.partition("=")
    if target not in files:
        fail(f"{target} is not one of the top's files")
    bad = os.path.join(work, "bad")
    os.makedirs(bad, exist_ok=True)
    copy = os.path.join(bad, os.path.basename(target))
    with open(copy, "w") as handle:
        subprocess.run(["sed", expression, os.path.join(ROOT, target)], stdout=handle, check=True)
    if open(copy, "rb").read() == open(os.path.join(ROOT, target), "rb").read():
        fail(f"the change {expression} left {target} as it is")
    say(f"selftest: {target} with {expression}")
    bad_netlist = synthesize(os.path.join(bad, "synth"), [copy if path == target else real for path, real in
                                                          zip(files, present)], libs, arguments.top, blackboxes,
                             arguments.threads)
    against = os.path.join(bad, "release_rtl")
    os.makedirs(os.path.join(against, "in"), exist_ok=True)
    for name in ("ref.v", "ref.v.boxes"):
        shutil.copyfile(os.path.join(work, "release_rtl", "in", name), os.path.join(against, "in", name))
    bad_status = compare(against, bad_netlist, arguments, libs)
    caught = passed and bad_status == DIFFERENT
    print(f"equiv-release: {arguments.top} selftest: {'PASS' if caught else 'FAIL'} "
          f"(sources exit {to_release} and {to_present}, changed copy exit {bad_status})", flush=True)
    return 0 if caught else 1


if __name__ == "__main__":
    sys.exit(main())
