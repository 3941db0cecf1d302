#!/usr/bin/env python3
# Equivalence of a metal change at its revision

import argparse
import os
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.realpath(__file__)))
import equiv  # noqa: E402


def parse_arguments():
    parser = argparse.ArgumentParser(
        description="Prove the netlist equal to the RTL at the new revision and different at the old one. "
                    "Other arguments go to tools/equiv.py.")
    parser.add_argument("--parameter", default="REVISION", help="the top's revision parameter")
    parser.add_argument("--revision", required=True, help="revision that the netlist must match, such as 0x02")
    parser.add_argument("--old-revision", required=True, help="revision that the netlist must not match")
    parser.add_argument("--work", required=True, help="folder of both checks, one folder below it each")
    return parser.parse_known_args()


class ReferenceWithParameter:
    """subprocess for tools/equiv.py, with the top's parameter set on gatesyn ref."""

    STDOUT = subprocess.STDOUT

    def __init__(self, setting):
        self.setting = setting

    def run(self, command, *args, **kwargs):
        if command[:2] == ["gatesyn", "ref"]:
            command = command[:2] + ["-G", self.setting] + command[2:]
        return subprocess.run(command, *args, **kwargs)


def check(setting, work, passed):
    """Run tools/equiv.py with the parameter set, and return eqcheck's exit code."""
    statuses = []
    run_check = equiv.run_check

    def recorded(*args, **kwargs):
        statuses.append(run_check(*args, **kwargs))
        return statuses[-1]

    equiv.subprocess = ReferenceWithParameter(setting)
    equiv.run_check = recorded
    sys.argv = ["equiv.py", "--work", work] + passed
    print(f"metal trial equiv: reference with {setting}, in {work}", flush=True)
    try:
        equiv.main()
    except SystemExit as stop:
        print(f"metal trial equiv: the check stopped with {stop.code}", flush=True)
    finally:
        equiv.subprocess = subprocess
        equiv.run_check = run_check
    return statuses[-1] if statuses else None


def main():
    arguments, passed = parse_arguments()
    new = f"{arguments.parameter}={int(arguments.revision, 0)}"
    old = f"{arguments.parameter}={int(arguments.old_revision, 0)}"

    new_status = check(new, os.path.join(arguments.work, "new"), passed)
    old_status = check(old, os.path.join(arguments.work, "old"), passed)

    # The old revision has to be found different, not merely left unproved.
    names = equiv.VERDICTS
    print(f"metal trial equiv: {arguments.revision} {names.get(new_status, 'not run')}, "
          f"{arguments.old_revision} {names.get(old_status, 'not run')}", flush=True)
    ok = new_status == equiv.EQUIVALENT and old_status == equiv.DIFFERENT
    print(f"metal trial equiv: {'PASS' if ok else 'FAIL'}", flush=True)
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
