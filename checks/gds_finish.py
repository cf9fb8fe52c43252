#!/usr/bin/env python3
import argparse
import os
import sys
import xml.etree.ElementTree as ElementTree

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout  # noqa: E402

import klayout.db as db  # noqa: E402

SEAL_LAYERS = ["EdgeSeal", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
FILL_LAYERS = ["Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


# Layer and datatype of each NAME.purpose in the kit's KLayout layer properties.
def layer_numbers(path):
    numbers = {}
    for properties in ElementTree.parse(path).getroot().iter("properties"):
        name = properties.findtext("name")
        source = properties.findtext("source")
        if name and source and "/" in source:
            layer, datatype = source.split("@")[0].split("/")
            numbers[name.strip()] = (int(layer), int(datatype))
    return numbers


def region_of(chip, top, numbers, name):
    if name not in numbers:
        raise layout.CheckError(f"the layer properties have no {name}")
    index = chip.find_layer(*numbers[name])
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index)).merged()


# The share of each side of the outline that long shapes run along, inside a strip of the given
# depth. Only shapes along a quarter of the side count, so that routing near the edge is no ring.
def side_cover(region, outline, depth):
    left, bottom, right, top = outline.left, outline.bottom, outline.right, outline.top
    strips = {
        "south": (db.Box(left, bottom, right, bottom + depth), True),
        "north": (db.Box(left, top - depth, right, top), True),
        "west": (db.Box(left, bottom, left + depth, top), False),
        "east": (db.Box(right - depth, bottom, right, top), False),
    }
    cover = {}
    for side, (strip, along_x) in strips.items():
        inside = (region & db.Region(strip)).merged()
        length = (right - left) if along_x else (top - bottom)
        spans = []
        for polygon in inside.each():
            box = polygon.bbox()
            span = (box.left, box.right) if along_x else (box.bottom, box.top)
            if span[1] - span[0] >= length / 4:
                spans.append(span)
        covered = 0
        end = None
        for low, high in sorted(spans):
            if end is None or low > end:
                covered += high - low
                end = high
            elif high > end:
                covered += high - end
                end = high
        cover[side] = covered / length
    return cover


def main():
    parser = argparse.ArgumentParser(description="Seal ring and fill in the chip's GDS.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layers", required=True, help="the kit's KLayout layer properties (.lyp)")
    parser.add_argument("--top", default="", help="top cell; default the only top cell")
    parser.add_argument("--depth", type=float, default=80.0, help="um from the outline in which the ring lies")
    parser.add_argument("--cover", type=float, default=0.90, help="least share of each side the ring runs along,"
                        " which its cut corners keep under 1")
    arguments = parser.parse_args()

    def run(report):
        numbers = layer_numbers(arguments.layers)
        if not os.path.exists(arguments.gds):
            raise layout.CheckError(f"{arguments.gds} is missing")
        chip = db.Layout()
        chip.read(arguments.gds)
        top = chip.cell(arguments.top) if arguments.top else chip.top_cell()
        if top is None:
            raise layout.CheckError(f"no top cell {arguments.top}")
        outline = top.bbox()
        depth = int(arguments.depth / chip.dbu)
        report.result("outline", not outline.empty(),
                      f"{top.name} {outline.width() * chip.dbu:.2f} x {outline.height() * chip.dbu:.2f} um")

        # SEAL RING
        # Each seal ring layer runs along all four sides in the outer strip and nowhere inside it.
        inner = outline.enlarged(-2 * depth, -2 * depth)
        for name in SEAL_LAYERS:
            region = region_of(chip, top, numbers, f"{name}.drawing")
            cover = side_cover(region, outline, depth)
            least = min(cover, key=cover.get)
            stray = name == "EdgeSeal" and not (region & db.Region(inner)).is_empty()
            report.result(f"seal ring {name}", cover[least] >= arguments.cover and not stray,
                          ", ".join(f"{side} {100 * share:.0f}%" for side, share in cover.items())
                          + (", also inside the ring" if stray else ""))

        # FILL
        core = db.Region(inner)
        for name in FILL_LAYERS:
            region = region_of(chip, top, numbers, f"{name}.filler")
            shapes = region.count()
            share = (region & core).area() / core.area() if core.area() else 0.0
            report.result(f"fill {name}", shapes > 0, f"{shapes} fill shapes, {100 * share:.1f}% of the area inside the ring")

    return layout.run_check("seal ring and fill", run)


if __name__ == "__main__":
    sys.exit(main())
