"""Level views and flat timing sessions."""

import functools
import os
import re
import shlex
import subprocess
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
# Working files and views, under the repository unless CHECKS_DIR is absolute.
CHECKS = ROOT / (os.environ.get("CHECKS_DIR") or "build/checks")
PROGRESS = ("export:", "flat design:", "clock tree:", "tile paths:")
STAGES = ("fill", "route", "global_route", "cts")


class CheckError(Exception):
    pass


@functools.cache
def make_value(name, level):
    """A setting as the Makefile gives it, also when make itself runs this script."""
    env = {key: value for key, value in os.environ.items() if key not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL")}
    result = subprocess.run(["make", "-s", "--no-print-directory", f"print-{name}", f"LEVEL={level}"],
                            cwd=ROOT, env=env, capture_output=True, text=True, timeout=120)
    if result.returncode != 0:
        raise CheckError(f"make print-{name} LEVEL={level} failed: {result.stderr.strip()}")
    return result.stdout.strip()


def pick_database(level, choice):
    """The given database, or the newest of the stages from the clock tree on."""
    if choice != "auto":
        path = Path(choice)
        if not path.is_file():
            raise CheckError(f"no database {choice}")
        return path
    out = ROOT / make_value("OUT", level)
    found = [out / stage / f"{stage}.odb" for stage in STAGES if (out / stage / f"{stage}.odb").is_file()]
    if not found:
        raise CheckError(f"{level} has no database of the stages {', '.join(STAGES)} in {out}")
    return max(found, key=lambda path: path.stat().st_mtime_ns)


def run_session(level, script, log, settings, timeout):
    """Run a layout tool session; stop it at the time-out and fail on a nonzero exit."""
    command = shlex.split(make_value("PNR", level)) + shlex.split(make_value("PNR_LOG", level))
    command += [str(log), str(script)]
    env = dict(os.environ, **settings)
    env.setdefault("STAGE_HOOK", make_value("PNR_HOOK", level))
    log.parent.mkdir(parents=True, exist_ok=True)
    started = time.monotonic()
    process = subprocess.Popen(command, cwd=ROOT, env=env, stdout=subprocess.PIPE,
                               stderr=subprocess.STDOUT, text=True)
    expired = threading.Event()

    def stop():
        expired.set()
        process.kill()

    timer = threading.Timer(timeout, stop)
    timer.start()
    try:
        with open(log.with_suffix(".stdout"), "w") as copy:
            for line in process.stdout:
                copy.write(line)
                if line.startswith(PROGRESS):
                    print(f"  {line.rstrip()}", flush=True)
        status = process.wait()
    finally:
        timer.cancel()
    if expired.is_set():
        raise CheckError(f"{Path(script).name} timed out after {timeout} s, log in {log}")
    if status != 0:
        raise CheckError(f"{Path(script).name} exited with {status}, log in {log}")
    print(f"  {Path(script).name} took {time.monotonic() - started:.0f} s", flush=True)


def export_level(level, database, timeout):
    """Write the level's netlist and estimated parasitics, unless its database is unchanged."""
    top = make_value("TOP", level)
    view_dir = CHECKS / "views" / level
    view_dir.mkdir(parents=True, exist_ok=True)
    state = database.resolve().stat()
    stamp = f"{database.resolve()} {state.st_size} {state.st_mtime_ns}\n"
    stamp_file = view_dir / "stamp.txt"
    views = {"verilog": view_dir / f"{top}.v", "spef": view_dir / f"{top}.spef"}
    if stamp_file.is_file() and stamp_file.read_text() == stamp and all(p.is_file() for p in views.values()):
        print(f"export: {level} views of {database} are up to date")
    else:
        print(f"export: {level} from {database}")
        stamp_file.unlink(missing_ok=True)
        settings = {
            "TOP": top, "VIEW_DIR": str(view_dir), "STAGE_INPUT": str(database), "STAGE_CORNERS": "ss",
            "STAGE_SDC": make_value("SDC_FUNC", level), "CLOCK_TREE_BUILT": "1",
            "STAGE_HOOK": make_value("PNR_HOOK", level),
        }
        for name in ("LEFS", "LIBS_SS", "PLATFORM_DIR", "FLOW_DONT_USE", "MIN_ROUTING_LAYER",
                     "MAX_ROUTING_LAYER", "MIN_CLOCK_LAYER"):
            settings[name] = make_value(name, level)
        run_session(level, ROOT / "scripts" / "export_views.tcl", view_dir / "export.log", settings, timeout)
        for path in views.values():
            if not path.is_file() or path.stat().st_size == 0:
                raise CheckError(f"export wrote no {path}")
        stamp_file.write_text(stamp)
    source = (view_dir / "source.txt").read_text().split("\n")
    parasitics = next((line.split()[1] for line in source if line.startswith("parasitics ")), None)
    if parasitics not in ("extracted", "global_routing", "placement"):
        raise CheckError(f"{view_dir / 'source.txt'} names no parasitics source")
    print(f"  {level}: {database.parent.name} database, parasitics {parasitics.replace('_', ' ')}")
    return {**views, "top": top, "parasitics": parasitics, "database": database}


def flat_settings(top_level, databases, corners, mode, timeout):
    """Export both levels and give the settings of scripts/flat_design.tcl."""
    blocks = make_value("BLACKBOXES", top_level).split()
    if len(blocks) != 1:
        raise CheckError(f"{top_level} has black boxes {blocks}, expected the tile alone")
    block_level = blocks[0]
    top_views = export_level(top_level, pick_database(top_level, databases[1]), timeout)
    block_views = export_level(block_level, pick_database(block_level, databases[0]), timeout)

    # The tile's own timing views must stay out, or its instances link to them.
    views_dir = (ROOT / make_value("TILE_VIEWS", top_level)).resolve()
    settings = {
        "FLAT_BLOCK": block_views["top"], "FLAT_BLOCK_VERILOG": str(block_views["verilog"]),
        "FLAT_BLOCK_SPEF": str(block_views["spef"]), "FLAT_TOP": top_views["top"],
        "FLAT_TOP_VERILOG": str(top_views["verilog"]), "FLAT_TOP_SPEF": str(top_views["spef"]),
        "FLAT_CORNERS": " ".join(corners), "FLAT_SDC": make_value(f"SDC_{mode.upper()}", top_level),
    }
    for corner in corners:
        libs = make_value(f"LIBS_{corner.upper()}", top_level).split()
        kept = [lib for lib in libs if (ROOT / lib).resolve().parent != views_dir]
        if len(kept) == len(libs):
            raise CheckError(f"no library of {views_dir} among LIBS_{corner.upper()}")
        settings[f"FLAT_LIBS_{corner.upper()}"] = " ".join(kept)
    return settings, {"block": block_views, "top": top_views}


def scale_spef_net(source, target, factor, wanted):
    """Copy a SPEF with the capacitance of the first net that wanted(name, body) takes scaled."""
    text = source.read_text()
    names = dict(re.findall(r"^\*(\d+) (\S+)$", text, re.M))
    for body in re.finditer(r"^\*D_NET \*(\d+) .*?^\*END$", text, re.M | re.S):
        name = names.get(body.group(1), body.group(1))
        if wanted(name, body.group(0)):
            break
    else:
        raise CheckError(f"no such net in {source}")
    if "*CAP\n" not in body.group(0) or "*RES\n" not in body.group(0):
        raise CheckError(f"unparsed net {name} in {source}")
    head, rest = body.group(0).split("*CAP\n", 1)
    caps, tail = rest.split("*RES\n", 1)

    def scale(match):
        return match.group(1) + f"{float(match.group(2)) * factor:.6g}"

    head = re.sub(r"^(\*D_NET \*\d+ )(\S+)", scale, head)
    caps = re.sub(r"^(\d+ \S+ )(\S+)$", scale, caps, flags=re.M)
    target.write_text(f"{text[:body.start()]}{head}*CAP\n{caps}*RES\n{tail}{text[body.end():]}")
    return name
