#!/usr/bin/env python3
"""Flat clock insertion delay and skew check."""

import argparse
import re
import sys

from flat_views import CHECKS, ROOT, CheckError, flat_settings, run_session, scale_spef_net

INSERTION_MAX = {"clk": 650.0, "axi_clk": 765.0}
SKEW_MAX = 120.0


def read_result(path):
    clocks = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("#"):
            continue
        words = line.split()
        if len(words) == 4 and words[0] == "clock" and words[2] == "period":
            clocks[words[1]] = {"period": float(words[3]), "sinks": [], "excluded": []}
        elif len(words) == 4 and words[0] == "sink" and words[1] in clocks:
            clocks[words[1]]["sinks"].append((float(words[3]), words[2]))
        elif len(words) == 5 and words[0] == "excluded" and words[1] in clocks:
            clocks[words[1]]["excluded"].append((float(words[3]), words[2], words[4]))
        else:
            raise CheckError(f"{path}:{number}: unparsed line: {line}")
    return clocks


def drop_spef_net(source, target, wanted):
    """Copy a SPEF without the first net that wanted(name, body) takes; give its name and driver pin."""
    text = source.read_text()
    mapped = dict(re.findall(r"^\*(\d+) (\S+)$", text, re.M))
    head, *nets = re.split(r"^(?=\*D_NET \*\d+ )", text, flags=re.M)
    number = lambda body: body.split()[1][1:]
    chosen = next((body for body in nets if wanted(mapped.get(number(body), ""), body)), None)
    if chosen is None:
        raise CheckError(f"no such net in {source}")
    name = mapped.get(number(chosen), number(chosen))
    driver = re.search(r"^\*I \*(\d+):(\S+) O ", chosen, re.M)
    if not driver or driver.group(1) not in mapped:
        raise CheckError(f"net {name} in {source} has no driving cell")
    target.write_text(head + "".join(body for body in nets if body is not chosen))
    return name, f"{mapped[driver.group(1)]}/{driver.group(2)}".replace("\\", "")


def unannotated_caught(level, script, log, settings, timeout, driver):
    """The line of a flat session that stopped on a driver with loads but no parasitics, or None."""
    try:
        run_session(level, script, log, settings, timeout)
    except CheckError as error:
        print(f"  {error}")
    else:
        return None
    line = re.compile(rf"flat design: (\S+/)?{re.escape(driver)} drives \d+ loads without parasitics")
    return next((text for text in log.with_suffix(".stdout").read_text().splitlines() if line.fullmatch(text)), None)


def judge(clocks):
    failures = []
    for name, limit in INSERTION_MAX.items():
        if name not in clocks:
            failures.append(((name, "clock"), 0.0, f"clock {name} is not defined in the flat session"))
            continue
        clock = clocks[name]
        if not clock["sinks"]:
            failures.append(((name, "sinks"), 0.0, f"clock {name} reaches no register"))
            continue
        sinks = sorted(clock["sinks"])
        earliest, latest = sinks[0], sinks[-1]
        skew = latest[0] - earliest[0]
        mean = sum(time for time, _ in sinks) / len(sinks)
        tiles = sum(1 for _, pin in sinks if pin.startswith("u_tile["))
        print(f"clock {name}: period {clock['period']:.3f} ps, {len(sinks)} registers ({tiles} in tiles)")
        print(f"  insertion delay {latest[0]:.1f} ps (limit {limit:.0f}) at {latest[1]}")
        print(f"  earliest {earliest[0]:.1f} ps at {earliest[1]}, mean {mean:.1f} ps")
        print(f"  skew {skew:.1f} ps (limit {SKEW_MAX:.0f})")
        for level, pins in (("top", [s for s in sinks if not s[1].startswith("u_tile[")]),
                            ("tiles", [s for s in sinks if s[1].startswith("u_tile[")])):
            if pins:
                print(f"    {level}: {pins[0][0]:.1f} to {pins[-1][0]:.1f} ps over {len(pins)} registers")
        for time, pin, reason in clock["excluded"]:
            print(f"  left out ({reason}): {pin} at {time:.1f} ps")
        if latest[0] > limit:
            failures.append(((name, "insertion"), latest[0],
                             f"{name} insertion delay {latest[0]:.1f} ps is over {limit:.0f} ps"))
        if skew > SKEW_MAX:
            failures.append(((name, "skew"), skew, f"{name} skew {skew:.1f} ps is over {SKEW_MAX:.0f} ps"))
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-level", default="louvar_cpr")
    parser.add_argument("--tile-db", default="auto",
                        help="tile database, or auto for the newest stage from the clock tree on")
    parser.add_argument("--top-db", default="auto",
                        help="top database, or auto for the newest stage from the clock tree on")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for each tool session")
    parser.add_argument("--selftest", action="store_true",
                        help="also run on a tile whose first leaf clock net carries 200 times its load, "
                        "and on one whose first leaf clock net has no parasitics")
    args = parser.parse_args()

    work = CHECKS / "clock_tree"
    work.mkdir(parents=True, exist_ok=True)
    try:
        settings, views = flat_settings(args.top_level, (args.tile_db, args.top_db), ["ss"], "func", args.timeout)
        runs = [("layout", settings)]
        if args.selftest:
            bad_spef = work / "selftest_tile.spef"
            net = scale_spef_net(views["block"]["spef"], bad_spef, 200.0,
                                 lambda name, body: name.startswith("clknet_leaf_"))
            print(f"self-test: {net} of every tile takes 200 times its wire load")
            runs.append(("selftest", dict(settings, FLAT_BLOCK_SPEF=str(bad_spef))))

        verdicts = {}
        for name, run in runs:
            print(f"flat clock tree session at SS ({name})")
            result = work / f"{name}.txt"
            result.unlink(missing_ok=True)
            run_session(args.top_level, ROOT / "scripts" / "clock_tree.tcl", work / f"{name}.log",
                        dict(run, FLAT_RESULT=str(result), SIGNOFF_MODE="func"), args.timeout)
            if not result.is_file():
                raise CheckError(f"the session wrote no {result}")
            verdicts[name] = judge(read_result(result))

        # A leaf clock net of the tile without parasitics must stop the session.
        if args.selftest:
            bare_spef = work / "selftest_unannotated.spef"
            net, driver = drop_spef_net(views["block"]["spef"], bare_spef,
                                        lambda name, body: name.startswith("clknet_leaf_"))
            print(f"self-test: {net} of every tile left out of the parasitics, driven by {driver}")
            print("flat clock tree session at SS (selftest_unannotated)")
            unannotated = unannotated_caught(
                args.top_level, ROOT / "scripts" / "clock_tree.tcl", work / "selftest_unannotated.log",
                dict(settings, FLAT_BLOCK_SPEF=str(bare_spef), FLAT_RESULT=str(work / "selftest_unannotated.txt"),
                     SIGNOFF_MODE="func"), args.timeout, driver)
    except (CheckError, OSError, ValueError) as error:
        print(f"check_clock_tree: cannot check: {error}")
        print("FAIL")
        return 2

    for _, _, message in verdicts["layout"]:
        print(f"FAIL {message}")
    status = 1 if verdicts["layout"] else 0

    # The damaged tree must fail a figure that the layout passes, or fail it worse.
    if args.selftest:
        clean = {key: figure for key, figure, _ in verdicts["layout"]}
        caught = [message for key, figure, message in verdicts["selftest"]
                  if key not in clean or figure > clean[key] + 1.0]
        if caught:
            print(f"self-test: caught ({caught[0]})")
        else:
            print("self-test: NOT caught")
            status = 1
        if unannotated:
            print(f"self-test: unannotated driver caught ({unannotated})")
        else:
            print("self-test: unannotated driver NOT caught")
            status = 1
    print("FAIL" if status else "PASS")
    return status


if __name__ == "__main__":
    sys.exit(main())
