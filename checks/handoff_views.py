#!/usr/bin/env python3
import argparse
import csv
import fnmatch
import hashlib
import json
import os
import re
import subprocess
import sys

READER = os.path.join(os.path.dirname(os.path.abspath(__file__)), "handoff_views.tcl")
STA = ["sta", "-no_splash", "-threads", "2", "-exit"]
OPENROAD = ["openroad", "-no_splash", "-threads", "2", "-exit"]
TIMEOUT_S = 900


class Verdict:
    def __init__(self):
        self.failed = 0

    def item(self, ok, label, detail):
        print(f"{'PASS' if ok else 'FAIL'} {label}: {detail}")
        self.failed += not ok
        return ok


def sha256(path):
    with open(path, "rb") as handle:
        return hashlib.file_digest(handle, "sha256").hexdigest()


def pairs(values):
    return dict(value.split("=", 1) for value in values)


def listing(names, limit=4):
    names = sorted(names)
    more = f" and {len(names) - limit} more" if len(names) > limit else ""
    return ", ".join(names[:limit]) + more


# TOOL SESSIONS
def read_view(tool, reader, **settings):
    """Runs the reader in a session of its own; returns its VIEW lines as lists and the whole log."""
    environment = dict(os.environ, HANDOFF_READ=reader)
    for key in ("TECH_LEF", "LIBS", "TOP", "SPEF", "SDC", "MACROS"):
        environment[f"HANDOFF_{key}"] = ""
    environment.update({f"HANDOFF_{key.upper()}": value for key, value in settings.items()})
    try:
        result = subprocess.run(tool + [READER], env=environment, capture_output=True, text=True,
                                timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        return [["error", f"no answer within {TIMEOUT_S} s"]], ""
    log = result.stdout + result.stderr
    lines = [line.split()[1:] for line in log.splitlines() if line.startswith("VIEW ")]
    if not any(line[:1] == ["done"] for line in lines) and not any(line[:1] == ["error"] for line in lines):
        lines.append(["error", f"the session ended without a result (exit {result.returncode})"])
    return lines, log


def session_error(lines):
    errors = [" ".join(line[1:]) for line in lines if line[:1] == ["error"]]
    return errors[0] if errors else None


def compare_pins(verdict, label, ports, pins):
    missing = set(ports) - set(pins)
    extra = set(pins) - set(ports)
    turned = {name for name in set(ports) & set(pins) if ports[name] != pins[name]}
    problems = []
    if missing:
        problems.append(f"no pin for port {listing(missing)}")
    if extra:
        problems.append(f"pin {listing(extra)} is no port")
    if turned:
        problems.append("direction differs on " + listing(f"{name} ({pins[name]}, port {ports[name]})"
                                                          for name in turned))
    verdict.item(not problems, label, "; ".join(problems) if problems else
                 f"{len(pins)} signal pins, names and directions as the netlist's ports")


# FILES
def die_area(def_file):
    units = None
    with open(def_file) as handle:
        for line in handle:
            found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = float(found.group(1))
            found = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if found and units:
                return tuple(float(value) / units for value in found.groups())
            if line.startswith("COMPONENTS"):
                break
    raise ValueError(f"{def_file} gives no rectangular DIEAREA")


def spef_summary(path):
    """Design name, capacitance unit in pF, net count, total net capacitance and the last open net."""
    design = None
    unit = None
    nets = 0
    total = 0.0
    open_net = None
    scales = {"PF": 1.0, "FF": 1e-3, "NF": 1e3}
    with open(path, errors="replace") as handle:
        for line in handle:
            if line.startswith("*D_NET "):
                fields = line.split()
                nets += 1
                total += float(fields[2])
                open_net = fields[1]
            elif line.startswith("*END"):
                open_net = None
            elif line.startswith("*DESIGN "):
                design = line.split(None, 1)[1].strip().strip('"')
            elif line.startswith("*C_UNIT "):
                value, name = line.split()[1:3]
                unit = float(value) * scales[name.upper()]
    if unit is None:
        raise ValueError("no *C_UNIT")
    return design, unit, nets, total * unit, open_net


# CHECKS
def check_manifest(verdict, root, levels):
    path = os.path.join(root, "manifest.json")
    try:
        with open(path) as handle:
            manifest = json.load(handle)
    except (OSError, json.JSONDecodeError) as error:
        verdict.item(False, "manifest", f"cannot be read: {error}")
        return {"views": [], "missing": [], "signoff": {}}
    listed = set()
    failed = verdict.failed
    for view in manifest["views"]:
        listed.add(view["file"])
        target = os.path.join(root, view["file"])
        if not os.path.isfile(target):
            verdict.item(False, f"manifest {view['file']}", "listed but not in the hand-off")
            continue
        size = os.path.getsize(target)
        digest = sha256(target)
        if size != view["bytes"] or digest != view["sha256"]:
            verdict.item(False, f"manifest {view['file']}",
                         f"{size} bytes, sha256 {digest[:16]}, listed as {view['bytes']} bytes, {view['sha256'][:16]}")
    for level in levels:
        for name in sorted(os.listdir(os.path.join(root, level))) if os.path.isdir(os.path.join(root, level)) else []:
            if f"{level}/{name}" not in listed:
                verdict.item(False, f"manifest {level}/{name}", "in the hand-off but not listed")
    verdict.item(verdict.failed == failed, "manifest",
                 f"release {manifest.get('release')} of commit {manifest.get('commit')}, "
                 f"{len(manifest['views'])} views listed with size and sha256")
    return manifest


def git(source, *arguments):
    result = subprocess.run(["git", "-C", source, *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(result.stderr.strip() or f"git {arguments[0]} ended with exit {result.returncode}")
    return result.stdout


def check_source(verdict, manifest, source):
    commit = str(manifest.get("commit"))
    if not re.fullmatch(r"[0-9a-f]{40}", commit):
        verdict.item(False, "source", f"commit {commit} is no full commit id, so the hand-off's source is unknown")
        return
    try:
        top = git(source, "rev-parse", "--show-toplevel").strip()
        git(top, "cat-file", "-e", f"{commit}^{{commit}}")
        # The comparison is made against the manifest's commit, not HEAD, so that a tree on which the
        # differing files have since been committed still checks.
        changed = {}
        fields = git(top, "diff", "--no-renames", "--name-status", "-z", commit).split("\0")
        for status, name in zip(fields[0::2], fields[1::2]):
            changed[name] = status
        for name in git(top, "ls-files", "-z", "--others", "--exclude-standard").split("\0"):
            if name:
                changed[name] = "?"
    except (OSError, RuntimeError) as error:
        verdict.item(False, "source", f"commit {commit[:12]} cannot be compared with {source}: {error}")
        return
    listed = {entry.get("file"): entry.get("sha256") for entry in manifest.get("differs", [])}
    failed = verdict.failed
    if (manifest.get("tree") == "clean") != (not listed):
        verdict.item(False, "source", f"tree '{manifest.get('tree')}' with {len(listed)} files listed as differing")
    for name in sorted(set(changed) | set(listed)):
        path = os.path.join(top, name)
        actual = sha256(path) if os.path.isfile(path) else None
        if name not in listed:
            verdict.item(False, f"source {name}", f"differs from commit {commit[:12]} and is not listed")
        elif name not in changed:
            verdict.item(False, f"source {name}", f"listed as differing, but equals commit {commit[:12]}")
        elif actual != listed[name]:
            verdict.item(False, f"source {name}", f"sha256 {(actual or 'none, deleted')[:16]}, "
                         f"listed as {(listed[name] or 'none, deleted')[:16]}")
    if verdict.failed == failed:
        verdict.item(True, "source", f"commit {commit}" + (f" with {len(listed)} differing files, each with its sha256"
                                                           if listed else ", the checkout clean"))


def check_presence(verdict, root, level, expected, manifest):
    reasons = {entry["file"]: entry["reason"] for entry in manifest.get("missing", [])}
    present = True
    for name in expected:
        if not os.path.isfile(os.path.join(root, level, name)):
            reason = reasons.get(f"{level}/{name}", "not in the hand-off and not listed as missing")
            verdict.item(False, f"view {level}/{name}", f"missing, {reason}")
            present = False
    if present:
        verdict.item(True, f"views {level}", f"all {len(expected)} present")


def check_signoff(verdict, level, report_file, manifest, def_file):
    try:
        with open(report_file) as handle:
            report = json.load(handle)
    except (OSError, json.JSONDecodeError) as error:
        verdict.item(False, f"signoff {level}", f"report cannot be read: {error}")
        return
    # Sign-off names its inputs by their place in the work tree, and the build folder can lie
    # elsewhere, so an input and a shipped file's source are matched on the end of their paths.
    def same_place(first, second):
        first = os.path.normpath(first).split(os.sep)
        second = os.path.normpath(second).split(os.sep)
        parts = min(3, len(first), len(second))
        return first[-parts:] == second[-parts:]

    sources = [(view["source"], view["sha256"]) for view in manifest.get("views", [])]
    sources.append((def_file, sha256(def_file)))
    matched = []
    differs = []
    for name, digest in report.get("inputs", {}).items():
        actual = next((value for source, value in sources if same_place(name, source)), None)
        if actual is not None:
            (matched if actual == digest else differs).append(os.path.basename(name))
    problems = []
    if report.get("verdict") != "PASS":
        problems.append(f"verdict {report.get('verdict')}")
    if differs:
        problems.append(f"{listing(differs)} not the file that sign-off read")
    if not matched and not differs:
        problems.append("no hand-off file among sign-off's inputs")
    verdict.item(not problems, f"signoff {level}", "; ".join(problems) if problems else
                 f"verdict PASS on {listing(matched)}, the files shipped")


def check_gds(verdict, level, gds_file, die):
    try:
        import klayout.db as db
        layout = db.Layout()
        layout.read(gds_file)
    except Exception as error:  # KLayout raises its own RuntimeError types
        verdict.item(False, f"gds {level}", f"cannot be read: {error}")
        return
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        verdict.item(False, f"gds {level}", f"top cells {listing(tops) or 'none'}, expected {level} alone")
        return
    box = layout.top_cell().dbbox()
    corners = (box.left, box.bottom, box.right, box.top)
    ok = all(abs(actual - wanted) < 0.0005 for actual, wanted in zip(corners, die))
    verdict.item(ok, f"gds {level}", "top cell {} spans ({:.3f}, {:.3f}) to ({:.3f}, {:.3f}) um, die {}".format(
        level, *corners, "the same" if ok else "({:.3f}, {:.3f}) to ({:.3f}, {:.3f}) um".format(*die)))


def check_lef(verdict, level, lef_file, tech_lef, die, ports):
    lines, _ = read_view(OPENROAD, "lef", tech_lef=tech_lef, file=lef_file)
    error = session_error(lines)
    macros = [line for line in lines if line[0] == "macro" and line[1] == level]
    if error or not macros:
        verdict.item(False, f"lef {level}", error or f"no macro {level}")
        return
    width, height = float(macros[0][3]), float(macros[0][4])
    ok = abs(width - (die[2] - die[0])) < 0.0005 and abs(height - (die[3] - die[1])) < 0.0005
    verdict.item(ok, f"lef {level}", f"macro {level}, class {macros[0][2]}, {width:.3f} by {height:.3f} um"
                 + ("" if ok else f", die {die[2] - die[0]:.3f} by {die[3] - die[1]:.3f} um"))
    pins = {}
    supplies = []
    for line in lines:
        if line[0] == "pin" and line[1] == level:
            if line[4] in ("power", "ground"):
                supplies.append(line[2])
            else:
                pins[line[2]] = line[3]
    if ports is not None:
        compare_pins(verdict, f"lef pins {level}", ports, pins)


def check_liberty(verdict, level, corner, lib_file, ports):
    lines, _ = read_view(STA, "liberty", file=lib_file)
    error = session_error(lines)
    cells = [line[2] for line in lines if line[0] == "cell"]
    if error or cells != [level]:
        verdict.item(False, f"liberty {level} {corner}", error or f"cells {listing(cells) or 'none'}, expected {level}")
        return
    verdict.item(True, f"liberty {level} {corner}", f"library {[line[1] for line in lines if line[0] == 'cell'][0]}, cell {level}")
    pins = {line[2]: line[3] for line in lines if line[0] == "pin"}
    if ports is not None:
        compare_pins(verdict, f"liberty pins {level} {corner}", ports, pins)


def check_netlist(verdict, level, corner, netlist, libs, spef, black_boxes, macros):
    """Links the netlist at one corner with its SPEF; returns the ports and SRAM instance counts."""
    lines, log = read_view(STA, "netlist", file=netlist, libs=" ".join(libs), top=level, spef=spef,
                           macros=" ".join(macros))
    unknown = {cell for cell in re.findall(r"module (\S+) not found", log)
               if not any(fnmatch.fnmatchcase(cell, pattern) for pattern in black_boxes)}
    error = session_error(lines)
    ports = {line[1]: line[2] for line in lines if line[0] == "port"}
    # A SPEF that cannot be read stops the session after the netlist's own lines.
    if unknown or not ports:
        verdict.item(False, f"netlist {level} {corner}", f"no model for {listing(unknown)}" if unknown else error)
        return None, {}
    nets = next((int(line[1]) for line in lines if line[0] == "nets"), 0)
    instances = {line[1]: int(line[2]) for line in lines if line[0] == "instances"}
    verdict.item(True, f"netlist {level} {corner}", f"linked with {len(ports)} ports and {nets} nets")
    annotation = next((line for line in lines if line[0] == "annotation"), None)
    if error or annotation is None:
        verdict.item(False, f"spef {level} {corner}", f"read_spef failed: {error}")
    else:
        drivers, gaps = int(annotation[1]), int(annotation[2])
        verdict.item(gaps == 0, f"spef {level} {corner}",
                     f"{drivers} of {nets} nets without parasitics, {gaps} of them with loads"
                     + (f" ({' '.join(annotation[3:])})" if gaps else ""))
    return ports, instances


def check_spef_file(verdict, level, corner, spef):
    try:
        design, unit, nets, capacitance, open_net = spef_summary(spef)
    except (OSError, ValueError, IndexError) as error:
        verdict.item(False, f"spef file {level} {corner}", f"cannot be read: {error}")
        return None
    problems = []
    if design != level:
        problems.append(f"design {design}")
    if open_net:
        problems.append(f"ends inside net {open_net}, cut short")
    verdict.item(not problems, f"spef file {level} {corner}", "; ".join(problems) if problems else
                 f"{nets} nets, {capacitance:.4g} pF in all (C_UNIT {unit:g} pF)")
    return None if problems else capacitance


def check_sdc(verdict, level, mode, netlist, libs, sdc, black_boxes):
    lines, log = read_view(STA, "netlist", file=netlist, libs=" ".join(libs), top=level, sdc=sdc)
    error = session_error(lines)
    clocks = next((line[1:] for line in lines if line[0] == "clocks"), None)
    # Link warnings about black boxes come before the constraints and are not theirs.
    unmatched = [line for line in log.splitlines() if "not found" in line and "module " not in line]
    problems = [error] if error else []
    if unmatched:
        problems.append(f"{len(unmatched)} not found, first {unmatched[0].strip()}")
    if clocks is None and not error:
        problems.append("no clock")
    verdict.item(not problems, f"sdc {level} {mode}", "; ".join(problems) if problems else
                 f"read with clocks {', '.join(clocks)}")


def check_clock_table(verdict, table, instances):
    try:
        with open(table, newline="") as handle:
            rows = list(csv.DictReader(handle))
    except OSError as error:
        verdict.item(False, "clock table", f"cannot be read: {error}")
        return
    srams = [row for row in rows if row.get("kind") == "sram"]
    corners = [column[:-len("_counted_ns")] for column in (rows[0] if rows else {}) if column.endswith("_counted_ns")]
    blank = [row["item"] for row in srams for corner in corners
             if not re.fullmatch(r"[-+]?\d+\.\d+", row.get(f"{corner}_counted_ns") or "")]
    expected = sum(instances.values())
    ok = len(srams) == expected and len(srams) == len({row["item"] for row in srams}) and not blank and corners
    verdict.item(ok, "clock table", f"{len(srams)} SRAM clock pins at {', '.join(corners) or 'no corner'}, "
                 f"{expected} SRAMs in the netlists" + (f"; no figure for {listing(blank)}" if blank else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="the hand-off folder, with manifest.json")
    parser.add_argument("--def", dest="defs", nargs="+", required=True, metavar="LEVEL=DEF",
                        help="each level's routed DEF, from the lowest level up")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--libs", nargs="+", required=True, metavar="CORNER=FILES")
    parser.add_argument("--rc", nargs="+", required=True, metavar="CORNER=NAME",
                        help="each timing corner's RC corner, from the largest RC to the smallest")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--signoff", nargs="+", required=True, metavar="LEVEL=REPORT")
    parser.add_argument("--black-box", nargs="*", default=[], help="cells with no timing model (patterns)")
    parser.add_argument("--macros", nargs="*", default=[], help="SRAM macros counted for the clock table")
    parser.add_argument("--clock-table", help="the SRAM clock table (CSV) inside the hand-off")
    parser.add_argument("--source", default=".", help="the checkout whose commit the manifest names")
    args = parser.parse_args()

    root = args.dir
    defs = pairs(args.defs)
    levels = list(defs)
    kit_libs = {corner: files.split() for corner, files in pairs(args.libs).items()}
    rc = pairs(args.rc)
    corners = list(rc)
    reports = pairs(args.signoff)
    verdict = Verdict()

    manifest = check_manifest(verdict, root, levels)
    check_source(verdict, manifest, args.source)
    instances = {}
    checked = set()
    for position, level in enumerate(levels):
        folder = os.path.join(root, level)
        views = {"gds": f"{level}.gds", "netlist": f"{level}.v", "lef": f"{level}.lef"}
        views.update({f"lib {corner}": f"{level}_{corner}.lib" for corner in corners})
        views.update({f"spef {corner}": f"{level}_{corner}_{rc[corner]}.spef" for corner in corners})
        views.update({f"sdc {mode}": f"{level}_{mode}.sdc" for mode in args.modes})
        check_presence(verdict, root, level, list(views.values()), manifest)
        checked.update(f"{level}/{name}" for name in views.values())
        path = {key: os.path.join(folder, name) for key, name in views.items()}
        here = {key for key, name in path.items() if os.path.isfile(name)}

        try:
            die = die_area(defs[level])
        except (OSError, ValueError) as error:
            verdict.item(False, f"die {level}", str(error))
            continue

        if level in reports:
            check_signoff(verdict, level, reports[level], manifest, defs[level])
        else:
            verdict.item(False, f"signoff {level}", "no sign-off report given")

        # Each level links against the hand-off Liberty of the levels below it.
        def libs(corner):
            below = [os.path.join(root, lower, f"{lower}_{corner}.lib") for lower in levels[:position]]
            return kit_libs[corner] + below

        ports = None
        capacitance = []
        for corner in corners:
            spef_key = f"spef {corner}"
            if spef_key in here:
                capacitance.append((corner, check_spef_file(verdict, level, corner, path[spef_key])))
            if "netlist" in here and spef_key in here:
                found, counted = check_netlist(verdict, level, corner, path["netlist"], libs(corner),
                                               path[spef_key], args.black_box, args.macros)
                ports = ports or found
                instances[level] = sum(counted.values())
        totals = [value for _, value in capacitance]
        ordered = len(totals) == len(corners) and None not in totals and \
            all(larger >= smaller for larger, smaller in zip(totals, totals[1:]))
        verdict.item(ordered, f"spef corners {level}",
                     ", ".join(f"{rc[corner]} {value:.4g} pF" if value is not None else f"{rc[corner]} unread"
                               for corner, value in capacitance)
                     + ("" if len(totals) == len(corners) else ", not every corner present")
                     + ("" if ordered else ", not in falling order"))

        if "lef" in here:
            check_lef(verdict, level, path["lef"], args.tech_lef, die, ports)
        for corner in corners:
            if f"lib {corner}" in here:
                check_liberty(verdict, level, corner, path[f"lib {corner}"], ports)
        for mode in args.modes:
            if f"sdc {mode}" in here and "netlist" in here:
                check_sdc(verdict, level, mode, path["netlist"], libs(corners[len(corners) // 2]),
                          path[f"sdc {mode}"], args.black_box)
        if "gds" in here:
            check_gds(verdict, level, path["gds"], die)

    if args.clock_table:
        check_clock_table(verdict, os.path.join(root, args.clock_table), instances)

    # The pad map, bond pads and clock table are no level view, so a missing one is caught here.
    for entry in manifest.get("missing", []):
        if entry.get("file") not in checked:
            verdict.item(False, f"view {entry.get('file')}", f"missing, {entry.get('reason')}")

    print(f"handoff views: {'FAIL' if verdict.failed else 'PASS'}")
    return 1 if verdict.failed else 0


if __name__ == "__main__":
    sys.exit(main())
