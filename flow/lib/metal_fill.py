# Metal fill on Metal1 to Metal5 in a GDS, as floating squares on each layer's filler datatype.
#
#   klayout -zz -r flow/lib/metal_fill.py -rd input=IN.gds -rd output=OUT.gds
#       [-rd inset=UM] [-rd exclude="x1,y1,x2,y2;..."] [-rd exclude_cells="NAME ..."] [-rd report=FILE]
#
# The area is the inside of the seal ring (EdgeSeal) when the layout has one, and otherwise the top
# cell's outline less 'inset' um on every side, so that a block's fill keeps clear of the wires
# that reach its edge from the level above. 'exclude' lists boxes in um that get no fill (a
# hardened block that carries its own); 'exclude_cells' does the same for every placement of the
# named cells, 1 um wider on each side. Each layer is filled in two passes: 3 um squares 1 um apart,
# then 1 um squares 0.8 um apart in what is left. Every square keeps 0.5 um from drawn metal and
# pins (the kit's rule MFil.c asks 0.42) and 0.8 um from other fill (MFil.b asks 0.6), and none is
# wider than the 5 um of MFil.a2. The report lists each layer's shapes and coverage before and after.
import sys

import pya

# layer: (drawing, pin, filler, no-fill, slit) datatypes share the layer number
LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
DRAWING, PIN, FILLER, NOFILL, SLIT = 0, 2, 22, 23, 24
EDGE_SEAL = (39, 0)
NO_METAL_FILLER = (160, 0)
TRANS = (26, 0)

TO_METAL_UM = 0.5
# One grid per pass for the whole layout: with a grid fitted to each free polygon, squares of two
# polygons that touch at a corner came closer than the fill spacing rule.
ORIGIN = pya.Point(0, 0)
PASSES = [  # (square side, space between squares) in um
    (3.0, 1.0),
    (1.0, 0.8),
]


def arg(name, default=None):
    value = globals().get(name, default)
    if value is None:
        sys.exit(f"metal_fill: missing -rd {name}=...")
    return value


def main():
    layout = pya.Layout()
    layout.read(arg("input"))
    top = layout.top_cell()
    dbu = layout.dbu
    um = lambda value: int(round(value / dbu))

    def region(layer, datatype):
        index = layout.find_layer(layer, datatype)
        if index is None:
            return pya.Region()
        result = pya.Region(top.begin_shapes_rec(index))
        result.merge()
        return result

    seal = region(*EDGE_SEAL)
    if not seal.is_empty():
        area = seal.holes().sized(-um(2.0))
        where = "inside the seal ring"
    else:
        inset = float(arg("inset", "2.0"))
        area = pya.Region(top.bbox()).sized(-um(inset))
        where = f"the outline less {inset} um"
    for text in filter(None, arg("exclude", "").split(";")):
        x1, y1, x2, y2 = (float(value) for value in text.split(","))
        area -= pya.Region(pya.Box(um(x1), um(y1), um(x2), um(y2)))
    for name in arg("exclude_cells", "").split():
        cell = layout.cell(name)
        if cell is None:
            sys.exit(f"metal_fill: no cell {name} to exclude")
        boxes = [inst.bbox() for inst in top.each_inst() if inst.cell_index == cell.cell_index()]
        if not boxes:
            sys.exit(f"metal_fill: cell {name} is not placed in {top.name}")
        for box in boxes:
            area -= pya.Region(box).sized(um(1.0))
    area -= region(*NO_METAL_FILLER)
    area -= region(*TRANS).sized(um(1.0))

    total = area.area()
    lines = [f"metal fill of {top.name}, {where}, {total * dbu * dbu / 1e6:.3f} mm2"]
    for name, layer in LAYERS.items():
        metal = region(layer, DRAWING) + region(layer, PIN)
        metal.merge()
        old_fill = region(layer, FILLER)
        keepout = metal.sized(um(TO_METAL_UM)) + old_fill.sized(um(0.8)) + region(layer, NOFILL) + region(layer, SLIT)
        free = area - keepout
        target = layout.layer(layer, FILLER)
        placed = 0
        for side, space in PASSES:
            square = layout.create_cell(f"{top.name}_{name}_fill_{int(side * 1000)}")
            square.shapes(target).insert(pya.Box(0, 0, um(side), um(side)))
            box = pya.Box(0, 0, um(side), um(side))
            step = um(side + space)
            left = pya.Region()
            top.fill_region(free, square.cell_index(), box, pya.Vector(step, 0), pya.Vector(0, step),
                            ORIGIN, left, pya.Vector(um(space), um(space)), None)
            placed += sum(inst.size() for inst in top.each_inst() if inst.cell_index == square.cell_index())
            free = left.merged()
        after = region(layer, FILLER)
        window = lambda shapes: 100.0 * (shapes & area).area() / total if total else 0.0
        lines.append(f"{name}: {placed} squares, metal {window(metal):.1f}%, with fill {window(metal + after):.1f}%")

    layout.write(arg("output"))
    report = "\n".join(lines)
    print(report)
    if globals().get("report"):
        with open(globals()["report"], "w") as handle:
            handle.write(report + "\n")


main()
