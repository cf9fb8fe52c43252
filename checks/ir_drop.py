#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout  # noqa: E402

TILE = 20.0                         # um, the grid of the wire index
NEAR = 0.002                        # um, a solver node on the edge of a shape
VIA_REACH = 6.0                     # um, from a via's outline to the solver's nodes of it


# IR DROP
# The worst drop of each supply net in percent, from one level's sign-off report.
def level_drops(path):
    with open(path) as handle:
        report = json.load(handle)
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise layout.CheckError(f"{path} has no ir check")
    drops = {}
    for item in check.get("items", []):
        if not item["name"].startswith("drop/"):
            continue
        match = re.match(r"\s*([-+0-9.eE]+)\s*%", item.get("text", ""))
        if item["status"] == "error" or not match:
            raise layout.CheckError(f"{path}: {item['name']} has no figure ({item.get('text', '')})")
        drops[item["name"][len("drop/"):]] = float(match.group(1))
    if not drops:
        raise layout.CheckError(f"{path}: the ir check gives no drop ({check.get('status')})")
    return drops


def check_drop(report, reports, limit):
    per_level = {level: level_drops(path) for level, path in reports}
    nets = sorted(set().union(*(drops.keys() for drops in per_level.values())))
    for net in nets:
        missing = [level for level, drops in per_level.items() if net not in drops]
        total = sum(drops.get(net, 0.0) for drops in per_level.values())
        parts = " + ".join(f"{drops[net]:.2f}% {level}" for level, drops in per_level.items() if net in drops)
        report.result(f"ir drop {net}", not missing and total <= limit,
                      f"{parts} = {total:.2f}%, limit {limit:g}%" + (f", no figure at {', '.join(missing)}" if missing else ""))


# CURRENT DENSITY
# Wires and pins of one supply net by layer, in tiles for lookup.
class Shapes:
    def __init__(self):
        self.tiles = defaultdict(list)

    def add(self, layer, box):
        for column in range(int(box[0] // TILE), int(box[2] // TILE) + 1):
            for row in range(int(box[1] // TILE), int(box[3] // TILE) + 1):
                self.tiles[(layer, column, row)].append(box)

    def holding(self, layer, points):
        x, y = points[0]
        found = []
        for box in self.tiles.get((layer, int(x // TILE), int(y // TILE)), []):
            if all(box[0] - NEAR <= px <= box[2] + NEAR and box[1] - NEAR <= py <= box[3] + NEAR for px, py in points):
                found.append(box)
        return found


def net_shapes(design, library, net):
    shapes = Shapes()
    special = design.special_nets.get(net)
    if special is None:
        raise layout.CheckError(f"the DEF has no supply net {net}")
    for layer, box in special["wires"]:
        shapes.add(layer, box)
    for pin in design.pins.values():
        if pin["net"] == net:
            for layer, box in pin["rects"]:
                shapes.add(layer, box)
    # Supply pins of macros, cells, pads and bond pads on the net, where the solver also puts
    # nodes. The pad ring's own rails join the supply pads, so current runs through them too.
    pin_names = {pin for inst, pin in special["terms"] if inst == "*"}
    instance_pins = defaultdict(set)
    for inst, pin in special["terms"]:
        if inst not in ("*", "PIN"):
            instance_pins[inst].add(pin)
    for component in design.components.values():
        macro = library.macros.get(component.master)
        if macro is None:
            continue
        for name in (pin_names | instance_pins.get(component.name, set())) & macro.pins.keys():
            for layer, *rect in macro.pins[name]["rects"]:
                shapes.add(layer, layout.place_rect(rect, macro.width, macro.height, component.orient,
                                                    component.x, component.y))

    # A via's metal pads count as wire too. In a via stack the solver puts nodes on the pads of
    # the middle metals, which no strap holds.
    vias = defaultdict(list)
    for x, y, name in special["vias"]:
        box = via_box(design, library, name, x, y)
        for column in range(int(box[0] // TILE), int(box[2] // TILE) + 1):
            for row in range(int(box[1] // TILE), int(box[3] // TILE) + 1):
                vias[(column, row)].append((box, name))
        for layer in (design.vias.get(name) or library.vias.get(name) or {}):
            if library.layers.get(layer, {}).get("type") == "ROUTING":
                shapes.add(layer, box)
    return shapes, vias


# The outline of a placed via: its cut array and the larger of its enclosures.
def via_box(design, library, name, x, y):
    rule = design.via_rules.get(name)
    if rule is None:
        return (x - 1.0, y - 1.0, x + 1.0, y + 1.0)
    cut_x, cut_y, space_x, space_y, rows, columns, enclosure_x, enclosure_y = rule
    half_x = (columns * cut_x + (columns - 1) * space_x) / 2 + enclosure_x
    half_y = (rows * cut_y + (rows - 1) * space_y) / 2 + enclosure_y
    return (x - half_x, y - half_y, x + half_x, y + half_y)


# The solver joins a via's two metals between nodes of their own grids, which can stand a few um
# outside a large via array. The via that both nodes come nearest to is taken.
def find_via(vias, design, library, low, high, points):
    best = None
    for px, py in points:
        for column in range(int(px // TILE) - 1, int(px // TILE) + 2):
            for row in range(int(py // TILE) - 1, int(py // TILE) + 2):
                for box, name in vias.get((column, row), []):
                    outside = [max(box[0] - x, 0.0, x - box[2]) + max(box[1] - y, 0.0, y - box[3]) for x, y in points]
                    if max(outside) > VIA_REACH:
                        continue
                    cx, cy = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
                    score = (sum(outside), sum(abs(x - cx) + abs(y - cy) for x, y in points))
                    cut, count = via_cuts(design, library, name, low, high)
                    if cut and (best is None or score < best[0]):
                        best = (score, cut, count, (name, box))
    return best


# The widest shape that holds the segment, across it. A segment between the supply pins of two
# cells crosses from one shape to the next, and takes the narrower of the two.
def segment_width(shapes, layer, start, end):
    boxes = shapes.holding(layer, [start, end])
    if boxes:
        if abs(start[1] - end[1]) < NEAR and abs(start[0] - end[0]) >= NEAR:
            return max(box[3] - box[1] for box in boxes)
        if abs(start[0] - end[0]) < NEAR and abs(start[1] - end[1]) >= NEAR:
            return max(box[2] - box[0] for box in boxes)
        return max(min(box[2] - box[0], box[3] - box[1]) for box in boxes)
    widths = []
    for point in (start, end):
        boxes = shapes.holding(layer, [point])
        if not boxes:
            return None
        widths.append(max(min(box[2] - box[0], box[3] - box[1]) for box in boxes))
    return min(widths)


def via_cuts(design, library, name, low, high):
    shapes = design.vias.get(name) or library.vias.get(name)
    if not shapes or low not in shapes or high not in shapes:
        return None, 0
    cuts = [(layer, count) for layer, count in shapes.items() if library.layers.get(layer, {}).get("type") == "CUT"]
    return cuts[0] if len(cuts) == 1 else (None, 0)


# Outlines of the pad ring's cells and bond pads. The solver joins a bond pad to its supply pad
# through metal inside the kit's cell, which its LEF does not show.
def pad_outlines(design, library):
    outlines = Shapes()
    for component in design.components.values():
        macro = library.macros.get(component.master)
        if macro is not None and macro.kind in ("PAD", "COVER"):
            outlines.add("pad", design.instance_box(component, library))
    return outlines


def check_current(report, library, design, level, net, path):
    shapes, vias = net_shapes(design, library, net)
    pads = pad_outlines(design, library)
    worst = {}
    unsized = []
    in_pads = []
    segments = 0
    via_current = defaultdict(float)
    with open(path) as handle:
        rows = csv.reader(handle)
        header = next(rows)
        if len(header) < 7 or "Current" not in header[6]:
            raise layout.CheckError(f"{path}: unexpected header {header}")
        for row in rows:
            segments += 1
            low, x0, y0, high, x1, y1 = row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5])
            current = abs(float(row[6])) * 1e3        # mA
            inside_pads = all(pads.holding("pad", [point]) for point in ((x0, y0), (x1, y1)))
            if low == high:
                width = segment_width(shapes, low, (x0, y0), (x1, y1))
                if width is None:
                    (in_pads if inside_pads else unsized).append((current, row))
                    continue
                layer, density = low, current / width
            else:
                found = find_via(vias, design, library, low, high, [(x0, y0), (x1, y1)])
                if not found:
                    (in_pads if inside_pads else unsized).append((current, row))
                    continue
                # Every segment of one via adds to its current, since the solver can split it.
                score, layer, count, key = found
                via_current[key] += current
                density = via_current[key] / count
            limit = library.layers[layer]["dc_current"]
            if limit is None:
                raise layout.CheckError(f"layer {layer} has no DCCURRENTDENSITY")
            ratio = density / limit
            if ratio > worst.get(layer, (0.0,))[0]:
                worst[layer] = (ratio, density, limit, (x0, y0))

    unit = {True: "mA per cut", False: "mA/um"}
    for layer in sorted(worst, key=lambda name: library.layer_order.index(name)):
        ratio, density, limit, (x, y) = worst[layer]
        cut = library.layers[layer]["type"] == "CUT"
        report.result(f"current {level} {net} {layer}", ratio <= 1.0,
                      f"{density:.3g} {unit[cut]} at ({x:.1f}, {y:.1f}), {100 * ratio:.0f}% of {limit:g}")
    matched = segments - len(unsized) - len(in_pads)
    text = f"{matched} of {segments} segments matched to wires and vias"
    if in_pads:
        current, row = max(in_pads)
        text += f", {len(in_pads)} inside pad cells not judged (largest {current:.3g} mA)"
    if unsized:
        current, row = max(unsized)
        text += f", largest unmatched {current:.3g} mA at {','.join(row[:3])}"
    report.result(f"current {level} {net} sized", not unsized, text)


def main():
    parser = argparse.ArgumentParser(description="IR drop over the levels and current density of the grids.")
    parser.add_argument("--report", nargs="+", required=True, help="LEVEL=report.json of each level's sign-off run")
    parser.add_argument("--limit", type=float, default=2.5, help="percent of the supply, all levels together")
    parser.add_argument("--grid", nargs="*", default=[],
                        help="LEVEL=DEF:FOLDER, the level's routed DEF and the folder of its NET.current.csv files")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()

    def run(report):
        check_drop(report, [item.split("=", 1) for item in arguments.report], arguments.limit)
        library = layout.read_libraries(arguments.lef)
        if not arguments.grid:
            raise layout.CheckError("no grid to judge for current density")
        for item in arguments.grid:
            level, files = item.split("=", 1)
            def_file, folder = files.split(":", 1)
            design = layout.read_def(def_file, sections=("COMPONENTS", "PINS", "SPECIALNETS", "VIAS"))
            for net in arguments.nets:
                check_current(report, library, design, level, net, os.path.join(folder, f"{net}.current.csv"))

    return layout.run_check("ir drop and current density", run)


if __name__ == "__main__":
    sys.exit(main())
