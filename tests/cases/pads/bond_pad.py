#!/usr/bin/env python3
import argparse
import collections
import os
import sys

import klayout.db as db
import klayout.rdb as rdb

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
PAD_GDS = os.path.join(PLATFORM, "gds", "sg13g2_io.gds")
BOND_GDS = os.path.join(PLATFORM, "gds", "bondpad_70x70.gds")
BOND_CELL = "bondpad_70x70"

LAYERS = {
    "Metal2": (10, 0),
    "Metal3": (30, 0),
    "Metal4": (50, 0),
    "Metal5": (67, 0),
    "TopMetal1": (126, 0),
    "TopMetal2": (134, 0),
    "Passiv": (9, 0),
    "dfpad": (41, 0),
}


def fail(message):
    print(f"error: {message}", file=sys.stderr)
    sys.exit(2)


def copy_cell(target, source, name):
    cell = source.cell(name)
    if cell is None:
        fail(f"no cell {name} in the source layout")
    copy = target.create_cell(name)
    copy.copy_tree(cell)
    return copy


def read(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    layout = db.Layout()
    layout.read(path)
    return layout


# Pad cells of a chip, each with the bond pad that touches it.
def pad_pairs(chip):
    top = chip.top_cell()
    pads = []
    bonds = []
    for inst in top.each_inst():
        if inst.cell.name.startswith("sg13g2_IOPad"):
            pads.append(inst)
        elif inst.cell.name == BOND_CELL:
            bonds.append(inst)
    pairs = []
    for pad in pads:
        touching = [bond for bond in bonds if bond.dbbox().touches(pad.dbbox())]
        if len(touching) != 1:
            fail(f"{pad.cell.name} at {pad.dbbox()} touches {len(touching)} bond pads")
        pairs.append((pad, touching[0]))
    if not pairs:
        fail("no pad cells in the chip")
    return pairs


def side_of(box, die):
    x, y = box.center().x, box.center().y
    distances = {"S": y - die.bottom, "N": die.top - y, "W": x - die.left, "E": die.right - x}
    return min(distances, key=distances.get)


# CELL: one pad cell at the origin, unrotated, and one bond pad at the given offset
def write_cell(args):
    library = read(args.pad_gds)
    bond_library = read(args.bond_gds)
    layout = db.Layout()
    layout.dbu = library.dbu
    top = layout.create_cell(args.top)
    pad = copy_cell(layout, library, args.cell)
    bond = copy_cell(layout, bond_library, BOND_CELL)
    top.insert(db.CellInstArray(pad.cell_index(), db.Trans()))
    offset = db.DVector(args.dx, args.dy)
    top.insert(db.DCellInstArray(bond.cell_index(), db.DTrans(offset)))
    layout.write(args.output)


# COPY: one pad cell of the chip and its bond pad, as placed, moved near the origin
def write_copy(args):
    chip = read(args.chip)
    point = db.DPoint(args.x, args.y)
    found = [pair for pair in pad_pairs(chip) if pair[0].dbbox().contains(point)]
    if len(found) != 1:
        fail(f"{len(found)} pad cells contain {point}")
    pad, bond = found[0]
    shift = db.DCplxTrans(-pad.dbbox().p1.to_v())
    layout = db.Layout()
    layout.dbu = chip.dbu
    top = layout.create_cell(args.top)
    for inst in (pad, bond):
        cell = layout.cell(inst.cell.name) or copy_cell(layout, chip, inst.cell.name)
        top.insert(db.DCellInstArray(cell.cell_index(), shift * inst.dcplx_trans))
    layout.write(args.output)
    print(f"{pad.cell.name} {pad.dcplx_trans}, bond pad {bond.dcplx_trans}, moved by {shift}")


# MEASURE: each bond pad in its pad cell's frame, and the metal where the two meet
def measure(args):
    chip = read(args.chip)
    top = chip.top_cell()
    die = top.dbbox()
    offsets = collections.Counter()
    for pad, bond in pad_pairs(chip):
        local = pad.dcplx_trans.inverted() * bond.dcplx_trans
        offsets[(str(local), str(pad.dcplx_trans.inverted() * bond.dbbox()))] += 1
    print("bond pad in its pad cell's frame (transformation, box): pads")
    for (local, box), count in offsets.items():
        print(f"  {local}  {box}: {count}")

    shown = collections.Counter()
    for pad, bond in pad_pairs(chip):
        side = side_of(pad.dbbox(), die)
        if shown[side] >= args.per_side:
            continue
        shown[side] += 1
        inverse = pad.dcplx_trans.inverted()
        print(f"{side} {pad.cell.name} {pad.dcplx_trans}, bond pad {bond.dcplx_trans} {bond.dbbox()}")
        window = pad.dcplx_trans * db.DBox(0, -72, 80, 10)
        for name, (number, datatype) in LAYERS.items():
            index = chip.find_layer(number, datatype)
            if index is None:
                continue
            region = db.Region(top.begin_shapes_rec_touching(index, window.to_itype(chip.dbu)))
            region = (region.merged() & db.Region(window.to_itype(chip.dbu))).merged()
            boxes = [inverse * polygon.bbox().to_dtype(chip.dbu) for polygon in region.each()]
            boxes = sorted(boxes, key=lambda box: (box.bottom, box.left))
            print(f"  {name:10s} " + " ".join(str(box) for box in boxes[:6]))

    bonds = [bond.dbbox() for _, bond in pad_pairs(chip)]
    for inst in top.each_inst():
        if inst.cell.name != "sg13g2_Corner":
            continue
        box = inst.dbbox()
        nearest = min(bonds, key=lambda bond: box.center().distance(bond.center()))
        print(f"corner {inst.dcplx_trans} {box}, nearest bond pad {nearest}")

    if args.report:
        markers = markers_by_cell(args.report, chip)
        rules = sorted({rule for rule, _ in markers})
        cells = sorted({cell for _, cell in markers})
        print("markers by rule and pad cell")
        print("  " + f"{'cell':22s}" + "".join(f"{rule:>12s}" for rule in rules) + f"{'total':>8s}")
        for cell in cells:
            counts = [markers[(rule, cell)] for rule in rules]
            print("  " + f"{cell:22s}" + "".join(f"{count:12d}" for count in counts) + f"{sum(counts):8d}")
        totals = [sum(markers[(rule, cell)] for cell in cells) for rule in rules]
        print("  " + f"{'all':22s}" + "".join(f"{count:12d}" for count in totals) + f"{sum(totals):8d}")


def marker_box(value):
    for test, get in ((value.is_box, value.box), (value.is_polygon, value.polygon),
                      (value.is_edge_pair, value.edge_pair), (value.is_edge, value.edge)):
        if test():
            return get().bbox()
    fail("a marker without geometry")


# Pad rule markers of a chip report, by rule and by the pad cell that holds them.
def markers_by_cell(report, chip):
    database = load_report(report)
    pads = [(pad.cell.name, pad.dbbox(), pad.dcplx_trans.inverted()) for pad, _ in pad_pairs(chip)]
    counts = collections.Counter()
    extent = db.DBox()
    for item in database.each_item():
        rule = database.category_by_id(item.category_id()).name()
        if not rule.startswith("Pad."):
            continue
        for value in item.each_value():
            box = marker_box(value)
            holding = [(name, inverse) for name, outline, inverse in pads if outline.contains(box.center())]
            if holding:
                name, inverse = holding[0]
                extent += inverse * box
            else:
                name = "outside the pad cells"
            counts[(rule, name)] += 1
    print(f"pad markers span {extent} in their pad cell's frame")
    return counts


def load_report(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    database = rdb.ReportDatabase("")
    database.load(path)
    return database


# COUNT: markers of a report by rule
def count(args):
    database = load_report(args.report)
    counts = collections.Counter()
    for item in database.each_item():
        counts[database.category_by_id(item.category_id()).name()] += 1
    for rule, number in sorted(counts.items()):
        print(f"{rule} {number}")
    print(f"total {sum(counts.values())}")


def main():
    parser = argparse.ArgumentParser(description="Bond pad on a pad cell, for the kit's DRC deck.")
    commands = parser.add_subparsers(dest="command", required=True)

    cell = commands.add_parser("cell", help="one pad cell and one bond pad at an offset")
    cell.add_argument("output")
    cell.add_argument("--cell", default="sg13g2_IOPadIn")
    cell.add_argument("--dx", type=float, default=5.0)
    cell.add_argument("--dy", type=float, default=-70.0)
    cell.add_argument("--top", default="pad_test")
    cell.add_argument("--pad-gds", default=PAD_GDS)
    cell.add_argument("--bond-gds", default=BOND_GDS)
    cell.set_defaults(run=write_cell)

    copy = commands.add_parser("copy", help="the chip's pad cell at a point and its bond pad")
    copy.add_argument("chip")
    copy.add_argument("x", type=float)
    copy.add_argument("y", type=float)
    copy.add_argument("output")
    copy.add_argument("--top", default="pad_test")
    copy.set_defaults(run=write_copy)

    positions = commands.add_parser("measure", help="bond pad offsets and metal at the junction")
    positions.add_argument("chip")
    positions.add_argument("--report", help="a DRC report of the chip, to count pad markers by cell")
    positions.add_argument("--per-side", type=int, default=2)
    positions.set_defaults(run=measure)

    counter = commands.add_parser("count", help="markers of a report by rule")
    counter.add_argument("report")
    counter.set_defaults(run=count)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
