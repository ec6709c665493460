"""Collects the hand-off files of each level, checks them and writes their manifest."""

import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys

KINDS = ["DB", "DEF", "GDS", "LEF", "LIB_SLOW", "LIB_TYPICAL", "LIB_FAST", "NETLIST", "SPEF",
         "SDC_FUNC", "SDC_SHIFT", "SDC_READ", "SCAN", "RECORDS"]
# Files that a level's SDC reads from its own folder; a level may have none
OPTIONAL = ["SDC_READ"]
VIEWS = ["LEF", "LIB_SLOW", "LIB_TYPICAL", "LIB_FAST"]
MANIFEST = "manifest.tsv"


def handoff_name(level, kind, source, own_names=False):
    # An SDC that reads others keeps its name beside them, so that its source lines hold
    if kind == "SDC_READ" or (own_names and kind in ("SDC_FUNC", "SDC_SHIFT")):
        return os.path.join(level, os.path.basename(source))
    if kind == "RECORDS":
        return os.path.join(level, "records", os.path.basename(source))
    names = {
        "DB": f"{level}.odb",
        "DEF": f"{level}.def",
        "GDS": f"{level}.gds",
        "LEF": f"{level}.lef",
        "LIB_SLOW": f"{level}_slow.lib",
        "LIB_TYPICAL": f"{level}_typical.lib",
        "LIB_FAST": f"{level}_fast.lib",
        "NETLIST": f"{level}.v",
        "SPEF": f"{level}.spef",
        "SDC_FUNC": f"{level}.func.sdc",
        "SDC_SHIFT": f"{level}.shift.sdc",
        "SCAN": f"{level}.scan_chains.tsv",
    }
    return os.path.join(level, names[kind])


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def lef_size(path):
    with open(path) as stream:
        for line in stream:
            match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if match:
                return float(match[1]), float(match[2])
    return None


def def_die(path):
    units = None
    with open(path) as stream:
        for line in stream:
            match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if match:
                units = int(match[1])
            if line.lstrip().startswith("DIEAREA") and units:
                points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                xs = [x for x, _ in points]
                ys = [y for _, y in points]
                return (max(xs) - min(xs)) / units, (max(ys) - min(ys)) / units
            if line.lstrip().startswith("COMPONENTS"):
                break
    return None


def commit():
    try:
        return subprocess.run(["git", "describe", "--always", "--dirty", "--abbrev=12"],
                              capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="hand-off folder, replaced as a whole")
    parser.add_argument("--source", default="", help="what the files were taken from, for the manifest")
    parser.add_argument("--level", action="append", default=[], help="level to hand off")
    parser.add_argument("--report", action="append", default=[], metavar="LEVEL=REPORT",
                        help="sign-off report that judged the level's GDS, DEF and constraints")
    parser.add_argument("--macro", action="append", default=[], metavar="LEVEL=MACRO",
                        help="the level's sign-off also judged the macro level's GDS and views")
    parser.add_argument("files", nargs="*", metavar="LEVEL:KIND=PATH")
    args = parser.parse_args()

    problems = []
    files = {(level, kind): [] for level in args.level for kind in KINDS}

    # File lists
    for spec in args.files:
        match = re.fullmatch(r"([^:=]+):([A-Z_]+)=(.+)", spec)
        if not match or (match[1], match[2]) not in files:
            problems.append(f"{spec}: not LEVEL:KIND=PATH with a level and kind handed off")
            continue
        files[(match[1], match[2])].append(match[3])
    for (level, kind), paths in files.items():
        if not paths and kind not in OPTIONAL:
            problems.append(f"{level} {kind}: no file listed")
        elif kind not in ("RECORDS", "SDC_READ") and len(paths) > 1:
            problems.append(f"{level} {kind}: {len(paths)} files listed, one expected")
        for path in paths:
            if not os.path.isfile(path):
                problems.append(f"{level} {kind}: {path} is missing")
            elif os.path.getsize(path) == 0:
                problems.append(f"{level} {kind}: {path} is empty")

    own_names = {level for level in args.level if files[(level, "SDC_READ")]}
    names = {}
    for (level, kind), paths in files.items():
        for path in paths:
            name = handoff_name(level, kind, path, level in own_names)
            if name in names:
                problems.append(f"{level} {kind}: {path} and {names[name]} would both be {name}")
            names[name] = path

    def present(level, kind):
        paths = files.get((level, kind), [])
        return paths[0] if len(paths) == 1 and os.path.isfile(paths[0]) else None

    hashes = {}
    for paths in files.values():
        for path in paths:
            if os.path.isfile(path):
                hashes[path] = sha256(path)

    # Views against their layout
    # The view rules go by date, so a view older than its database was written from an
    # earlier layout.
    for level in args.level:
        database = present(level, "DB")
        for kind in VIEWS:
            view = present(level, kind)
            if database and view and os.path.getmtime(view) < os.path.getmtime(database):
                problems.append(f"{level} {kind}: {view} is older than the database {database}")
        lef = present(level, "LEF")
        layout = present(level, "DEF")
        if lef and layout:
            size = lef_size(lef)
            die = def_die(layout)
            if size is None or die is None:
                problems.append(f"{level}: no outline read from {lef} or {layout}")
            elif abs(size[0] - die[0]) > 0.0005 or abs(size[1] - die[1]) > 0.0005:
                problems.append(f"{level}: the abstract is {size[0]} x {size[1]} um and the layout "
                                f"{die[0]} x {die[1]} um")

    # Sign-off reports
    reports = {}
    named = set()
    for spec in args.report:
        level, _, path = spec.partition("=")
        if level not in args.level or not path:
            problems.append(f"--report {spec}: not LEVEL=REPORT with a level handed off")
            continue
        named.add(level)
        try:
            with open(path) as stream:
                report = json.load(stream)
            reports[level] = (path, report["verdict"], set(report["inputs"].values()))
        except (OSError, ValueError, KeyError, AttributeError, TypeError) as error:
            problems.append(f"{level}: sign-off report {path} can't be read ({error})")
    for level in args.level:
        if level not in named:
            problems.append(f"{level}: no sign-off report named")

    judged = [(level, level, kind) for level in args.level for kind in ("GDS", "DEF", "SDC_FUNC", "SDC_SHIFT")]
    for spec in args.macro:
        level, _, macro = spec.partition("=")
        if level not in args.level or macro not in args.level:
            problems.append(f"--macro {spec}: not LEVEL=MACRO with both handed off")
            continue
        judged += [(level, macro, kind) for kind in ["GDS"] + VIEWS]
    for judge, level, kind in judged:
        path = present(level, kind)
        if judge in reports and path and hashes[path] not in reports[judge][2]:
            problems.append(f"{level} {kind}: {path} is not the file that {judge}'s sign-off judged "
                            f"({reports[judge][0]})")

    if problems:
        for problem in problems:
            print(f"handoff: {problem}")
        print(f"handoff: FAIL, {len(problems)} problems, nothing written")
        return 1

    # Copy, then check the copies against the sources
    out = args.out.rstrip("/")
    if os.path.exists(out) and not os.path.isfile(os.path.join(out, MANIFEST)):
        print(f"handoff: {out} exists and holds no {MANIFEST}, so it is left alone")
        return 1
    partial = out + ".partial"
    shutil.rmtree(partial, ignore_errors=True)
    rows = []
    for (level, kind), paths in files.items():
        for path in paths:
            name = handoff_name(level, kind, path, level in own_names)
            target = os.path.join(partial, name)
            os.makedirs(os.path.dirname(target), exist_ok=True)
            shutil.copyfile(path, target)
            copied = sha256(target)
            if copied != hashes[path]:
                print(f"handoff: {path} changed while it was copied")
                return 1
            rows.append((level, kind, name, os.path.getsize(target), copied, path))

    with open(os.path.join(partial, MANIFEST), "w") as stream:
        stream.write(f"# Dazhou-TDR hand-off, written by scripts/handoff.py at commit {commit()}"
                     f"{f' from {args.source}' if args.source else ''}\n")
        for level in args.level:
            path, verdict, _ = reports[level]
            stream.write(f"# {level}: sign-off verdict {verdict} in {path}\n")
        stream.write("level\tkind\tfile\tbytes\tsha256\tsource\n")
        for row in rows:
            stream.write("\t".join(str(field) for field in row) + "\n")

    shutil.rmtree(out, ignore_errors=True)
    os.rename(partial, out)
    for level in args.level:
        path, verdict, _ = reports[level]
        print(f"handoff: {level} {sum(1 for row in rows if row[0] == level)} files, sign-off verdict {verdict}")
    print(f"handoff: PASS, {len(rows)} files and {MANIFEST} in {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
