#!/usr/bin/env python3
import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout  # noqa: E402

# The cumulative ratio that each metal and via category of the kit's deck judges.
METAL_RATIOS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
                "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
VIA_RATIOS = {"Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
              "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2"}
RATIOS = {f"Ant.{rule}_{layer}": tag for rules, table in (("be", METAL_RATIOS), ("df", VIA_RATIOS))
          for rule in rules for layer, tag in table.items()}
CATEGORIES = set(RATIOS) | {"Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"}

# The strict deck never credits a diode, so these rules can give no marker there.
DIODE_RULES = re.compile(r"Ant\.[ef]_")

VALUE = re.compile(r"\[#(\w+)\]\s+float:\s+(\S+)$")
SHAPE = re.compile(r"(?:polygon|box|edge-pair|edge|path):\s+\((.*)\)")
LIMIT = re.compile(r"[:=]\s*([0-9]+(?:\.[0-9]+)?)\.?$")
PENDING = re.compile(r"antenna-(\w+)-(Ant\.\w+)$")


class Marker:
    def __init__(self, ratio, x, y):
        self.ratio = ratio
        self.x = x
        self.y = y


def read_report(path, deck):
    if not os.path.exists(path):
        raise layout.CheckError(f"{path} is missing")
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise layout.CheckError(f"{path} cannot be read: {error}") from error
    if root.tag != "report-database":
        raise layout.CheckError(f"{path} is no KLayout report")

    # Only a report of the strict deck counts, since the kit's deck passes late diodes.
    generator = root.findtext("generator") or ""
    script = re.search(r"script='([^']*)'", generator)
    if not script or os.path.basename(script.group(1)) != os.path.basename(deck):
        raise layout.CheckError(f"{path} was not written by {os.path.basename(deck)} ({generator or 'no generator'})")

    limits = {}
    categories = root.find("categories")
    for category in categories.iter("category") if categories is not None else []:
        name = category.findtext("name", "").strip("'")
        if name not in CATEGORIES:
            raise layout.CheckError(f"{path}: unknown category '{name}'")
        match = LIMIT.search(category.findtext("description", "").strip())
        if name in RATIOS and not match:
            raise layout.CheckError(f"{path}: no limit in the description of {name}")
        limits[name] = float(match.group(1)) if match else None
    absent = sorted(CATEGORIES - set(limits))
    if absent:
        raise layout.CheckError(f"{path} lacks {', '.join(absent)}, so the deck did not run to its end")

    markers = {name: [] for name in limits}
    items = root.find("items")
    for item in items if items is not None else []:
        name = item.findtext("category", "").strip("'")
        if name not in markers:
            raise layout.CheckError(f"{path}: a marker in unknown category '{name}'")
        values = {}
        x = y = None
        for value in item.iter("value"):
            text = (value.text or "").strip()
            number = VALUE.match(text)
            shape = SHAPE.match(text)
            if number:
                values[number.group(1)] = float(number.group(2))
            elif shape and x is None:
                points = [point.split(",") for point in shape.group(1).replace(")", "").replace("(", "").split(";")]
                xs = [float(point[0]) for point in points]
                ys = [float(point[1]) for point in points]
                x, y = (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2
        if x is None:
            raise layout.CheckError(f"{path}: a marker of {name} has no shape")
        ratio = None
        if name in RATIOS:
            if RATIOS[name] not in values:
                raise layout.CheckError(f"{path}: a marker of {name} has no ratio {RATIOS[name]}")
            ratio = values[RATIOS[name]]
        markers[name].append(Marker(ratio, x, y))
    return limits, markers


# Rows under keys antenna-LEVEL-CATEGORY. Keys with a colon are sign-off's.
def read_pending(path):
    rows = set()
    with open(path) as handle:
        for line in handle:
            words = line.split(None, 1)
            if not words or not words[0].startswith("antenna-"):
                continue
            match = PENDING.match(words[0])
            if not match or match.group(2) not in CATEGORIES:
                raise layout.CheckError(f"{path}: unparsed key '{words[0]}', expected antenna-LEVEL-CATEGORY")
            if len(words) < 2 or not words[1].strip():
                raise layout.CheckError(f"{path}: the row {words[0]} gives no reason")
            rows.add((match.group(1), match.group(2)))
    return rows


def main():
    parser = argparse.ArgumentParser(description="Markers of the strict antenna deck, by level and category.")
    parser.add_argument("--report", nargs="+", required=True, help="LEVEL=REPORT (.lyrdb) of each level")
    parser.add_argument("--pending", required=True, help="the pending list, whose antenna rows are taken as open")
    parser.add_argument("--deck", default="antenna_strict.drc", help="the deck that must have written the reports")
    arguments = parser.parse_args()

    def run(report):
        pending = read_pending(arguments.pending)
        results = []
        levels = []
        for entry in arguments.report:
            if "=" not in entry:
                raise layout.CheckError(f"'{entry}' is not LEVEL=REPORT")
            level, path = entry.split("=", 1)
            limits, markers = read_report(path, arguments.deck)
            levels.append(level)
            for name in sorted(markers):
                if not markers[name]:
                    continue
                if DIODE_RULES.match(name):
                    raise layout.CheckError(f"{path} holds {name} markers, which only the kit's own deck gives")
                results.append((level, name, limits[name], markers[name]))
            print(f"{level}: {sum(len(found) for found in markers.values())} markers in {len(markers)} categories"
                  f" of {path}")

        # JUDGEMENT
        judged = set()
        for level, name, limit, found in results:
            worst = max(found, key=lambda marker: marker.ratio or 0.0)
            detail = f"{len(found)} marker{'s' if len(found) > 1 else ''}"
            if worst.ratio is not None:
                detail += f", ratio up to {worst.ratio:.1f} against {limit:g}"
            detail += f", worst at ({worst.x:.2f}, {worst.y:.2f}) um"
            key = (level, name)
            if key in pending:
                judged.add(key)
                print(f"OPEN {level} {name}: {detail}, pending as antenna-{level}-{name}")
            else:
                report.result(f"{level} {name}", False, detail)
        for level, name in sorted(pending):
            if level in levels and (level, name) not in judged:
                report.result(f"pending antenna-{level}-{name}", False, "no marker stands under this row: remove it")
        for level in levels:
            if not any(result[0] == level for result in results):
                report.result(level, True, "no antenna marker")

    return layout.run_check("antenna", run)


if __name__ == "__main__":
    sys.exit(main())
