"""Registers of each unit and cells of each kept module of synthesized netlists, side by side.

Synthesis flattens all but the kept modules and names only registers after their unit, so
combinational cells are counted per kept module and in total, not per unit."""
import argparse
import collections
import re

MODULE = re.compile(r"^module (\S+?)\s*\(.*?^endmodule", re.S | re.M)
CELL = re.compile(r"^\s+(\S+)\s+(\\\S+|\S+)\s*\(", re.M)
REGISTERS = ("sg13g2_df", "sg13g2_sdf", "sg13g2_dl")
KEYWORDS = {"module", "input", "output", "wire", "inout", "assign", "reg"}


def read(path, top):
    modules = {match.group(1): match.group(0) for match in MODULE.finditer(open(path).read())}
    if top not in modules:
        raise SystemExit(f"unit_cells: no module {top} in {path}")
    figures = collections.Counter()
    for master, name in CELL.findall(modules[top]):
        if master in KEYWORDS or master.startswith(("sg13g2_IOPad", "RM_IHPSG13", "bondpad")):
            continue
        if master in modules:
            inner = [cell for cell, _ in CELL.findall(modules[master]) if cell.startswith("sg13g2_")]
            kept = re.sub(r"\$\d+$", "", master)
            kept_registers = sum(1 for cell in inner if cell.startswith(REGISTERS))
            figures[f"cells in {kept} copies"] += len(inner)
            figures[f"registers in {kept} copies"] += kept_registers
            figures[f"copies of {kept}"] += 1
            figures["cells"] += len(inner)
            figures["registers"] += kept_registers
            continue
        if not master.startswith("sg13g2_"):
            continue
        figures["cells"] += 1
        if master.startswith(REGISTERS):
            name = name.lstrip("\\")
            unit = re.sub(r"\[.*", "", re.split(r"[./]", name)[0]) if name.startswith("u_") else "other"
            figures[f"registers of {unit}"] += 1
            figures["registers"] += 1
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+", help="LABEL=FILE:TOP")
    args = parser.parse_args()
    columns = []
    for entry in args.netlists:
        label, rest = entry.split("=", 1)
        path, top = rest.rsplit(":", 1)
        columns.append((label, read(path, top)))
    rows = sorted(set().union(*(figures for _, figures in columns)),
                  key=lambda row: (row not in ("cells", "registers"), not row.startswith(("cells in", "copies", "registers in")), row))
    print("".ljust(28) + "".join(f"{label:>14}" for label, _ in columns))
    for row in rows:
        print(row.ljust(28) + "".join(f"{figures[row]:>14,}" for _, figures in columns))


if __name__ == "__main__":
    main()
