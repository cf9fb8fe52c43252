#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout  # noqa: E402

# Hold repair names its buffers hold<N>; delay cells serve hold alone, wherever they stand.
HOLD_NAME = re.compile(r"(^|[/.])hold\d+$")
DELAY_CELLS = "sg13g2_dlygate*"
NOT_CELLS = ("sg13g2_fill_*", "sg13g2_decap_*", "FILLER*", "sg13g2_Filler*")


def level_areas(def_file, library):
    design = layout.read_def(def_file, sections=("COMPONENTS",))
    cells = 0.0
    hold = 0.0
    count = 0
    for name, component in design.components.items():
        macro = library.macro(component.master)
        if macro.kind != "CORE" or any(fnmatch.fnmatch(component.master, pattern) for pattern in NOT_CELLS):
            continue
        size = macro.width * macro.height
        cells += size
        if HOLD_NAME.search(name) or fnmatch.fnmatch(component.master, DELAY_CELLS):
            hold += size
            count += 1
    return cells, hold, count


def main():
    parser = argparse.ArgumentParser(description="Hold buffers as a share of the cell area.")
    parser.add_argument("--def", dest="defs", nargs="+", required=True, help="LEVEL=DEF of each level")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--limit", type=float, default=0.10)
    arguments = parser.parse_args()

    def run(report):
        library = layout.read_libraries(arguments.lef)
        total_cells = 0.0
        total_hold = 0.0
        print(f"{'level':<8} {'hold cells':>10} {'hold um2':>10} {'cell um2':>11} {'share':>7}")
        for item in arguments.defs:
            level, path = item.split("=", 1)
            cells, hold, count = level_areas(path, library)
            if cells <= 0:
                raise layout.CheckError(f"{path} has no standard cells")
            print(f"{level:<8} {count:>10} {hold:>10.0f} {cells:>11.0f} {100 * hold / cells:>6.1f}%")
            total_cells += cells
            total_hold += hold
        share = total_hold / total_cells
        report.result("hold buffers", share < arguments.limit,
                      f"{100 * share:.1f}% of {total_cells:.0f} um2 of cells, limit {100 * arguments.limit:.0f}%")

    return layout.run_check("hold buffers", run)


if __name__ == "__main__":
    sys.exit(main())
