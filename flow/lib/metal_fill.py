# Metal fill on Metal1 to Metal5 in a GDS, as floating rectangles on each layer's filler datatype.
#
#   klayout -zz -r flow/lib/metal_fill.py -rd input=IN.gds -rd output=OUT.gds
#       [-rd inset=UM] [-rd exclude="x1,y1,x2,y2;..."] [-rd exclude_cells="NAME ..."] [-rd report=FILE]
#
# The area is the inside of the seal ring (EdgeSeal) when the layout has one, and otherwise the top
# cell's outline less 'inset' um on every side, so that a block's fill keeps clear of the wires
# that reach its edge from the level above. 'exclude' lists boxes in um that get no fill (a
# hardened block that carries its own); 'exclude_cells' does the same for every placement of the
# named cells, 1 um wider on each side.
#
# Each layer is filled in passes, each in what the last left: 3 um squares 1 um apart for open
# ground, then 1 um wide bars of 4.8 um and 2 um along the layer's routing direction, which fit the
# channels between wires, then 1 um squares. Every shape keeps 0.45 um from drawn metal and pins
# (the kit's rule MFil.c asks 0.42), 0.6 um from other fill (MFil.b) and is at most 5 um wide
# (MFil.a2). Each pass fits its grid to each free polygon, so where two polygons meet at a corner
# two shapes can come too close: those are removed, and the script stops if any fill shape is
# still closer than 0.6 um to another or 0.45 um to metal. Shapes are moved onto the kit's 5 nm
# drawing grid. The fill goes into the top cell as flat shapes. The report lists each layer's
# shapes and coverage before and after.
import pya

# layer number and routing direction; the datatypes below share the layer number
LAYERS = {"Metal1": (8, "h"), "Metal2": (10, "v"), "Metal3": (30, "h"), "Metal4": (50, "v"), "Metal5": (67, "h")}
DRAWING, PIN, FILLER, NOFILL, SLIT = 0, 2, 22, 23, 24
EDGE_SEAL = (39, 0)
NO_METAL_FILLER = (160, 0)
TRANS = (26, 0)

TO_METAL_UM = 0.45
SQUARE = 3  # corner mode of Region.sized
GRID_UM = 0.005  # the kit's drawing grid
FILL_SPACE_UM = 0.6
# (length along the routing direction, width across it, space to the next shape) in um
PASSES = [
    (3.0, 3.0, 1.0),
    (4.8, 1.0, FILL_SPACE_UM),
    (2.0, 1.0, FILL_SPACE_UM),
    (1.0, 1.0, FILL_SPACE_UM),
]


def fail(text):
    # Under klayout -zz, sys.exit with a message ends the run silently with status 0; an exception
    # prints its message and gives status 1.
    raise RuntimeError(f"metal_fill: {text}")


def arg(name, default=None):
    value = globals().get(name, default)
    if value is None:
        fail(f"missing -rd {name}=...")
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
            fail(f"no cell {name} to exclude")
        boxes = [inst.bbox() for inst in top.each_inst() if inst.cell_index == cell.cell_index()]
        if not boxes:
            fail(f"cell {name} is not placed in {top.name}")
        for box in boxes:
            area -= pya.Region(box).sized(um(1.0))
    area -= region(*NO_METAL_FILLER)
    area -= region(*TRANS).sized(um(1.0))

    grid = um(GRID_UM)
    total = area.area()
    lines = [f"metal fill of {top.name}, {where}, {total * dbu * dbu / 1e6:.3f} mm2"]
    for name, (layer, direction) in LAYERS.items():
        metal = region(layer, DRAWING) + region(layer, PIN)
        metal.merge()
        old_fill = region(layer, FILLER)
        # Square corner limits, and 10 nm more than the distance checked below: a 45-degree edge
        # (the pad corners') moved outward lands on the database grid up to 1 nm short.
        keepout = (metal.sized(um(TO_METAL_UM + 0.01), SQUARE) + old_fill.sized(um(FILL_SPACE_UM), SQUARE)
                   + region(layer, NOFILL) + region(layer, SLIT))
        free = area - keepout
        target = layout.layer(layer, FILLER)
        scratch = layout.create_cell(f"{top.name}_{name}_fill_scratch")
        sizes = set()
        for along, across, space in PASSES:
            width, height = (along, across) if direction == "h" else (across, along)
            sizes.add((um(width), um(height)))
            shape = layout.create_cell(f"{top.name}_{name}_fill_{int(width * 1000)}x{int(height * 1000)}")
            box = pya.Box(0, 0, um(width), um(height))
            shape.shapes(target).insert(box)
            left = pya.Region()
            scratch.fill_region_multi(free, shape.cell_index(), box, pya.Vector(um(width + space), 0),
                                      pya.Vector(0, um(height + space)), pya.Vector(um(space), um(space)),
                                      left, pya.Box())
            free = left.merged()

        # Each shape on its own, as a flat copy (the scratch cell is deleted below) on the kit's
        # 5 nm drawing grid. A polygon whose outline comes off the grid (the pads' 45-degree edges,
        # moved outward) gets its fill grid fitted off it too. Every step is a multiple of the
        # grid, so the shapes of one polygon all move together by the same few nm, down and to the
        # left, which the 10 nm of extra keepout covers.
        fill = pya.Region()
        fill.merged_semantics = False
        for polygon in pya.Region(scratch.begin_shapes_rec(target)).each():
            box = polygon.bbox()
            fill.insert(box.moved(-(box.left % grid), -(box.bottom % grid)))
        # Then the pieces that came too close or overlap.
        merged = fill.merged()
        odd = pya.Region([polygon for polygon in merged.each()
                          if not polygon.is_box() or (polygon.bbox().width(), polygon.bbox().height()) not in sizes])
        close = merged.space_check(um(FILL_SPACE_UM)).polygons(1)
        bad = fill.interacting(odd + close)
        fill = fill.not_interacting(odd + close)
        merged = fill.merged()
        if any(value % grid for box in (polygon.bbox() for polygon in fill.each())
               for value in (box.left, box.bottom, box.right, box.top)):
            fail(f"{name}: fill shapes off the {GRID_UM * 1000:.0f} nm grid")
        if merged.count() != fill.count() or not merged.space_check(um(FILL_SPACE_UM)).is_empty():
            fail(f"{name}: fill shapes still overlap or stand closer than {FILL_SPACE_UM} um")
        near = merged.separation_check(metal, um(TO_METAL_UM))
        if not near.is_empty():
            where = ", ".join(f"({pair.bbox().center().x * dbu:.2f}, {pair.bbox().center().y * dbu:.2f}) "
                              f"{pair.distance() * dbu:.3f} um" for pair in list(near.each())[:5])
            fail(f"{name}: {near.count()} fill shapes closer than {TO_METAL_UM} um to metal, at {where}")
        shapes = top.shapes(target)
        for polygon in fill.each():
            shapes.insert(polygon.bbox())
        layout.prune_cell(scratch.cell_index(), -1)

        coverage = lambda shapes: 100.0 * (shapes & area).area() / total if total else 0.0
        lines.append(f"{name}: {fill.count()} shapes ({bad.count()} removed as too close), "
                     f"metal {coverage(metal):.1f}%, with fill {coverage(metal + merged):.1f}%")

    layout.write(arg("output"))
    report = "\n".join(lines)
    print(report)
    if globals().get("report"):
        with open(globals()["report"], "w") as handle:
            handle.write(report + "\n")


main()
