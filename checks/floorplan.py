#!/usr/bin/env python3
import argparse
import fnmatch
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout  # noqa: E402

SRAM_PATTERN = "RM_IHPSG13_*"
UNROTATED = ("N", "FS")             # R0 and MX in DEF terms
SCAN_FLOPS = ("sg13g2_sdfrbp_1", "sg13g2_sdfrbp_2", "sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2")
PLAIN_FLOPS = ("sg13g2_dfrbp_1", "sg13g2_dfrbp_2", "sg13g2_dfrbpq_1", "sg13g2_dfrbpq_2")
LEVEL_OF = {"Metal1": 1, "Metal2": 2, "Metal3": 3, "Metal4": 4, "Metal5": 5, "TopMetal1": 6, "TopMetal2": 7}


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def inside(inner, outer):
    return (inner[0] >= outer[0] - 1e-6 and inner[1] >= outer[1] - 1e-6
            and inner[2] <= outer[2] + 1e-6 and inner[3] <= outer[3] + 1e-6)


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def clip(box, limit):
    return (max(box[0], limit[0]), max(box[1], limit[1]), min(box[2], limit[2]), min(box[3], limit[3]))


def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


# A span such as Metal2-Metal5 as the set of routing levels it covers.
def layer_span(text):
    low, high = text.split("-")
    return set(range(LEVEL_OF[low], LEVEL_OF[high] + 1))


class Layout:
    def __init__(self, design, library):
        self.design = design
        self.library = library
        self.core = design.core(library)
        self.kind = {name: library.macro(component.master).kind for name, component in design.components.items()}
        self.term_net = {}
        for net_name, net in design.nets.items():
            for term in net["terms"]:
                self.term_net[term] = net_name

    def box(self, name):
        return self.design.instance_box(self.design.components[name], self.library)

    def srams(self):
        return sorted(name for name, component in self.design.components.items()
                      if fnmatch.fnmatch(component.master, SRAM_PATTERN))

    def blocks(self):
        return sorted(name for name, kind in self.kind.items() if kind == "BLOCK")

    def signal_pin_boxes(self, name):
        component = self.design.components[name]
        macro = self.library.macro(component.master)
        boxes = []
        for pin in macro.pins.values():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            for layer, *rect in pin["rects"]:
                boxes.append(layout.place_rect(rect, macro.width, macro.height, component.orient,
                                               component.x, component.y))
        return boxes

    def direction(self, inst, pin):
        if inst == "PIN":
            return "PORT"
        macro = self.library.macro(self.design.components[inst].master)
        return macro.pins[pin]["direction"] if pin in macro.pins else ""

    def output_pin(self, inst):
        macro = self.library.macro(self.design.components[inst].master)
        outputs = [name for name, pin in macro.pins.items() if pin["direction"] == "OUTPUT"]
        return outputs[0] if len(outputs) == 1 else None


# MACROS
def check_macros(report, chip, halo, band_depth):
    srams = chip.srams()
    report.result("sram count", len(srams) > 0, f"{len(srams)} SRAMs")
    rows = chip.design.row_boxes(chip.library)
    row_heights = {round(row[1], 3) for row in rows}
    cells = [(name, chip.box(name)) for name, component in chip.design.components.items()
             if chip.kind[name] == "CORE" and component.status in ("PLACED", "FIXED", "COVER")]

    # Global placement leaves cells off their rows, and only legalization keeps them out of the halo.
    legal = all(round(box[1], 3) in row_heights for name, box in cells)
    placement_blockages = [box for kind, layer, box in chip.design.blockages if kind == "PLACEMENT"]
    blocks = chip.blocks()

    for name in srams:
        component = chip.design.components[name]
        box = chip.box(name)
        report.result(f"orientation {name}", component.orient in UNROTATED and component.status == "FIXED",
                      f"{component.status} {component.orient} at ({box[0]:.2f}, {box[1]:.2f})")

        # Keep-out: rows either stop at the halo or lie under a placement blockage, and no cell enters it.
        kept = clip(grow(box, halo), chip.core)
        open_rows = [row for row in rows if overlaps(row, kept)
                     and not any(inside(clip(row, kept), blockage) for blockage in placement_blockages)]
        intruders = [cell for cell, cell_box in cells if overlaps(cell_box, kept)] if legal else []
        report.result(f"keep-out {name}", not open_rows and not intruders,
                      f"halo {halo:g} um, {len(open_rows)} open rows, "
                      + (f"{len(intruders)} cells inside" if legal else "cells not legalized yet")
                      + (f" ({', '.join(intruders[:3])})" if intruders else ""))

        # Pin edge: the edge that the signal pins touch, and the band of cell rows in front of it.
        pins = chip.signal_pin_boxes(name)
        edges = {"bottom": sum(1 for pin in pins if pin[1] <= box[1] + 1e-3),
                 "top": sum(1 for pin in pins if pin[3] >= box[3] - 1e-3),
                 "left": sum(1 for pin in pins if pin[0] <= box[0] + 1e-3),
                 "right": sum(1 for pin in pins if pin[2] >= box[2] - 1e-3)}
        edge = max(edges, key=edges.get)
        band = {"bottom": (box[0], box[1] - band_depth, box[2], box[1]),
                "top": (box[0], box[3], box[2], box[3] + band_depth),
                "left": (box[0] - band_depth, box[1], box[0], box[3]),
                "right": (box[2], box[1], box[2] + band_depth, box[3])}[edge]
        in_core = inside(band, chip.core)
        facing = [other for other in blocks if other != name and overlaps(chip.box(other), band)]
        usable = {"bottom": (band[0], band[1], band[2], band[3] - halo),
                  "top": (band[0], band[1] + halo, band[2], band[3]),
                  "left": (band[0], band[1], band[2] - halo, band[3]),
                  "right": (band[0] + halo, band[1], band[2], band[3])}[edge]
        row_area = sum(area(clip(row, usable)) for row in rows)
        share = row_area / area(usable) if area(usable) > 0 else 0.0
        report.result(f"pin edge {name}", edges[edge] == len(pins) and in_core and not facing and share >= 0.5,
                      f"{edges[edge]} of {len(pins)} pins on the {edge} edge, band of {band_depth:g} um "
                      f"{'inside' if in_core else 'outside'} the core, {share:.0%} rows"
                      + (f", facing {', '.join(facing)}" if facing else ""))


# PINS
def edge_of(chip, rect):
    die = chip.design.die
    distances = {"south": rect[1] - die[1], "north": die[3] - rect[3],
                 "west": rect[0] - die[0], "east": die[2] - rect[2]}
    side = min(distances, key=distances.get)
    return side if distances[side] < 1e-3 else ""


def check_corr_pins(report, chip, settings):
    north_end = float(settings["north_end"])
    sides = {}
    for name, pin in chip.design.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["rects"]:
            report.result(f"pin {name}", False, "not placed")
            continue
        rect = pin["rects"][0][1]
        sides[name] = (edge_of(chip, rect), (rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2)

    groups = [
        ("clock", ["clk"], lambda side, x, y: side in ("south", "west") and x + y <= 50.0,
         "on the south or west edge within 50 um of the south-west corner"),
        ("scan inputs", ["scan_in*"], lambda side, x, y: side == "south" and x <= 200.0,
         "on the south edge, west of 200 um"),
        ("replica", ["rpl_*"], lambda side, x, y: side == "east", "on the east edge"),
        ("north", ["smp_*", "ctl_*", "res_*", "rst_n", "test_mode", "scan_en", "scan_out*"],
         lambda side, x, y: side == "north" and x <= north_end, f"on the north edge, west of {north_end:g} um"),
    ]
    claimed = set()
    for label, patterns, rule, text in groups:
        names = [name for name in sides if any(fnmatch.fnmatch(name, pattern) for pattern in patterns)]
        wrong = [name for name in names if not rule(*sides[name])]
        claimed.update(names)
        report.result(f"pins {label}", names and not wrong,
                      f"{len(names)} ports {text}" + (f", off: {', '.join(sorted(wrong)[:4])}" if wrong else ""))
    others = sorted(set(sides) - claimed)
    report.result("pins others", not others, f"{len(others)} ports outside the groups" +
                  (f": {', '.join(others[:4])}" if others else ""))


def check_pads(report, chip, settings):
    die = chip.design.die
    mapped = set()
    for side in ("south", "east", "north", "west"):
        entries = layout.tcl_words(settings[f"pad_order({side})"])
        names = entries[0::3]
        masters = entries[2::3]
        wrong = []
        positions = []
        for name, master in zip(names, masters):
            mapped.add(name)
            component = chip.design.components.get(name)
            if component is None or component.master != master:
                wrong.append(name)
                continue
            box = chip.box(name)
            centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            distances = {"south": centre[1] - die[1], "north": die[3] - centre[1],
                         "west": centre[0] - die[0], "east": die[2] - centre[0]}
            if min(distances, key=distances.get) != side:
                wrong.append(name)
            positions.append(centre[0] if side in ("south", "north") else centre[1])
        # Pins count counterclockwise: east along the south side, north along the east side, and so on.
        rising = side in ("south", "east")
        ordered = all((b > a) == rising for a, b in zip(positions, positions[1:]))
        report.result(f"pads {side}", not wrong and ordered and len(names) == 16,
                      f"{len(names)} pads" + (" in pin order" if ordered else ", out of pin order")
                      + (f", wrong: {', '.join(wrong[:4])}" if wrong else ""))
    unmapped = sorted(name for name, component in chip.design.components.items()
                      if component.master.startswith("sg13g2_IOPad") and name not in mapped)
    report.result("pads mapped", not unmapped, f"{len(unmapped)} pad cells outside the pad map"
                  + (f": {', '.join(unmapped[:4])}" if unmapped else ""))


def check_partition(report, chip, name, clock_pad, limit):
    component = chip.design.components.get(name)
    if component is None:
        report.result(f"partition {name}", False, "not in the DEF")
        return
    report.result(f"partition {name}", component.orient == "N" and component.status == "FIXED",
                  f"{component.status} {component.orient}")
    pad_pins = pin_shapes(chip, *clock_pad)
    port_pins = pin_shapes(chip, name, "clk")
    if not pad_pins or not port_pins:
        report.result("clock port", False, "the pad's inner pin or the clock port has no shape")
        return
    a, b = centre_of(pad_pins), centre_of(port_pins)
    distance = abs(a[0] - b[0]) + abs(a[1] - b[1])
    report.result("clock port", distance <= limit, f"{distance:.0f} um from the CLK pad's inner pin, at most {limit:g}")


def pin_shapes(chip, inst, pin_name):
    component = chip.design.components[inst]
    macro = chip.library.macro(component.master)
    if pin_name not in macro.pins:
        return []
    return [layout.place_rect(rect, macro.width, macro.height, component.orient, component.x, component.y)
            for layer, *rect in macro.pins[pin_name]["rects"]]


def centre_of(boxes):
    x0 = min(box[0] for box in boxes)
    y0 = min(box[1] for box in boxes)
    x1 = max(box[2] for box in boxes)
    y1 = max(box[3] for box in boxes)
    return ((x0 + x1) / 2, (y0 + y1) / 2)


# OUTLINE
# The die and core are numbers in the settings. The start utilization that they give is the
# synthesized cells and every SRAM over the core, with corr counted by its contents.
def check_outline(report, chip, settings, netlists, target, tolerance):
    for name in ("core_side", "die_side", "margin_x", "margin_y"):
        if name not in settings:
            raise layout.CheckError(f"the settings give no {name}")
    core_side = float(settings["core_side"])
    die_side = float(settings["die_side"])
    margin_x = float(settings["margin_x"])
    margin_y = float(settings["margin_y"])
    die = (0.0, 0.0, die_side, die_side)
    core = (margin_x, margin_y, margin_x + core_side, margin_y + core_side)
    report.result("die", all(abs(a - b) < 0.01 for a, b in zip(chip.design.die, die)),
                  f"{format_box(chip.design.die)} in the layout, {format_box(die)} in the settings")
    report.result("core", all(abs(a - b) < 0.01 for a, b in zip(chip.core, core)),
                  f"{format_box(chip.core)} in the layout, {format_box(core)} in the settings")
    if not netlists:
        raise layout.CheckError("no synthesized netlist is given for the start utilization")
    cells = 0.0
    srams = 0.0
    for path, top in netlists:
        for master, count in layout.netlist_masters(path, top).items():
            macro = chip.library.macro(master)
            if fnmatch.fnmatch(master, SRAM_PATTERN):
                srams += count * macro.width * macro.height
            elif macro.kind == "CORE":
                cells += count * macro.width * macro.height
    share = (cells + srams) / (core_side * core_side)
    report.result("utilization", abs(share - target) <= tolerance + 1e-9,
                  f"start utilization {100 * share:.1f}% ({cells:.0f} um2 of cells, {srams:.0f} um2 of SRAM) "
                  f"in a core of {core_side:.2f} um square, target {100 * target:.0f}% +- "
                  f"{100 * tolerance:.0f} point")


def format_box(box):
    return "(" + ", ".join(f"{value:.2f}" for value in box) + ")"


# SCAN
class Chains:
    def __init__(self, chip):
        self.chip = chip

    def sinks(self, net):
        found = []
        for inst, pin in self.chip.design.nets[net]["terms"]:
            if inst != "PIN" and self.chip.direction(inst, pin) == "INPUT":
                found.append((inst, pin))
        return found

    # The scan flops whose SCD the net reaches through buffers and inverters (with the parity of the
    # inverters), and the nets that it reaches with even parity.
    def follow(self, net):
        flops = []
        reached = []
        queue = [(net, False)]
        seen = set()
        while queue:
            net, inverted = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            if not inverted:
                reached.append(net)
            for inst, pin in self.sinks(net):
                master = self.chip.design.components[inst].master
                if master in SCAN_FLOPS and pin == "SCD":
                    flops.append((inst, inverted))
                    continue
                flip = "_inv_" in master
                if flip or "_buf_" in master or "dlygate" in master:
                    output = self.chip.output_pin(inst)
                    next_net = self.chip.term_net.get((inst, output)) if output else None
                    if next_net:
                        queue.append((next_net, inverted != flip))
        return flops, reached

    def net_of(self, term):
        if "/" in term:
            inst, pin = term.rsplit("/", 1)
            return self.chip.term_net.get((inst, pin))
        return self.chip.term_net.get(("PIN", term))


def check_scan(report, chip, chains, entries, count, balance, first_stage):
    design = chip.design
    scan = sum(1 for component in design.components.values() if component.master in SCAN_FLOPS)
    plain = sum(1 for component in design.components.values() if component.master in PLAIN_FLOPS)
    report.result("scan flops", scan > 0 and plain == 0, f"{scan} scan flops, {plain} plain flops")
    report.result("chain count", len(chains) == count, f"{len(chains)} chains, {count} planned")

    tracer = Chains(chip)
    for start, end in entries:
        net = tracer.net_of(start)
        target = tracer.net_of(end)
        flops, reached = tracer.follow(net) if net else ([], [])
        report.result(f"chain entry {end}", target is not None and target in reached and not flops,
                      f"from {start}" + ("" if target in reached else ", not reached"))

    lengths = []
    for start, end in chains:
        net = tracer.net_of(start)
        target = tracer.net_of(end)
        if net is None or target is None:
            report.result(f"chain {start}", False, f"no net at {start if net is None else end}")
            lengths.append(0)
            continue
        length = 0
        last = ""
        fault = ""
        while length <= scan:
            flops, reached = tracer.follow(net)
            if target in reached and not flops:
                fault = "" if length else "holds no flop"
                break
            if len(flops) != 1 or flops[0][1]:
                fault = "fans out to several scan inputs" if len(flops) > 1 else \
                    "inverts" if flops else "stops before its end"
                break
            last = flops[0][0]
            length += 1
            net = chip.term_net.get((last, "Q"))
            if net is None:
                fault = f"{last} has no Q net"
                break
        else:
            fault = "loops"
        ends_on_sync = last and fnmatch.fnmatch(last, first_stage)
        report.result(f"chain {start}", not fault and not ends_on_sync,
                      f"{length} flops to {end}" + (f", {fault}" if fault else "")
                      + (f", ends on the synchronizer stage {last}" if ends_on_sync else ""))
        lengths.append(length)
    longest = max(lengths) if lengths else 0
    shortest = min(lengths) if lengths else 0
    report.result("chain balance", shortest > 0 and longest <= (1 + balance) * shortest and sum(lengths) == scan,
                  f"lengths {', '.join(map(str, lengths))}, {sum(lengths)} of {scan} scan flops, "
                  f"longest within {100 * balance:.0f}% of the shortest")


# LAYERS
def check_layers(report, chip, settings, allowed):
    levels = layer_span(allowed)
    for name in ("signal_layers", "clock_layers"):
        if name not in settings:
            report.result(f"setting {name}", False, "missing from the flow settings")
            continue
        report.result(f"setting {name}", layer_span(settings[name]) <= levels,
                      f"{settings[name]}, allowed {allowed}")

    # A chip's signal ports on its bond pads count too, since their pin shapes are signal metal.
    wrong_pins = []
    for name, pin in chip.design.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for layer, box in pin["rects"]:
            if LEVEL_OF.get(layer) not in levels:
                wrong_pins.append(f"{name} {layer}")
    report.result("pin layers", not wrong_pins, f"signal ports on {allowed}"
                  + (f", {len(wrong_pins)} off: {', '.join(wrong_pins[:4])}" if wrong_pins else ""))
    routed = 0
    wrong_nets = []
    for name, net in chip.design.nets.items():
        if net["use"] in ("POWER", "GROUND") or not net["layers"]:
            continue
        routed += 1
        bad = [layer for layer in net["layers"] if LEVEL_OF.get(layer) not in levels]
        if bad:
            wrong_nets.append(f"{name} {'/'.join(sorted(bad))}")
    report.result("routed layers", not wrong_nets, f"{routed} routed signal nets on {allowed}"
                  + (f", {len(wrong_nets)} off: {', '.join(wrong_nets[:4])}" if wrong_nets else ""))


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan targets of a placed or routed level.")
    parser.add_argument("--level", required=True, choices=("corr", "gayal"))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", nargs="+", required=True, help="the level's Tcl setup files")
    parser.add_argument("--netlist", nargs="*", default=[], help="synthesized netlists as FILE:TOP")
    parser.add_argument("--chain", nargs="*", default=[], help="START>END, a port or INSTANCE/PIN each")
    parser.add_argument("--entry", nargs="*", default=[], help="START>END joined by buffers alone")
    parser.add_argument("--chains", type=int, default=3)
    parser.add_argument("--balance", type=float, default=0.10)
    parser.add_argument("--first-stage", default="*.stage1*", help="names of synchronizer first stages")
    parser.add_argument("--halo", type=float, default=10.0)
    parser.add_argument("--band", type=float, default=40.0, help="depth of the cell band in front of an SRAM")
    parser.add_argument("--layers", default="Metal1-Metal5")
    parser.add_argument("--utilization", type=float, default=0.53)
    parser.add_argument("--tolerance", type=float, default=0.01)
    arguments = parser.parse_args()

    def run(report):
        library = layout.read_libraries(arguments.lef)
        design = layout.read_def(arguments.def_file)
        chip = Layout(design, library)
        settings = layout.read_tcl_settings(*arguments.settings)
        if arguments.level == "gayal":
            netlists = [tuple(item.rsplit(":", 1)) for item in arguments.netlist]
            check_outline(report, chip, settings, netlists, arguments.utilization, arguments.tolerance)
        check_macros(report, chip, arguments.halo, arguments.band)
        if arguments.level == "corr":
            check_corr_pins(report, chip, settings)
        else:
            check_pads(report, chip, settings)
            check_partition(report, chip, "u_corr", ("u_pad_clk", "p2c"), 100.0)
        chains = [tuple(item.split(">")) for item in arguments.chain]
        entries = [tuple(item.split(">")) for item in arguments.entry]
        check_scan(report, chip, chains, entries, arguments.chains, arguments.balance, arguments.first_stage)
        check_layers(report, chip, settings, arguments.layers)

    return layout.run_check(f"floorplan {arguments.level}", run)


if __name__ == "__main__":
    sys.exit(main())
