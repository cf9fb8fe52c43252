#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys
import textwrap

COLUMNS = ("arrival_ns", "latency_ns", "counted_ns", "vs_mean_ns")
BEGIN = ".. SRAM CLOCK TABLE"
END = ".. END OF SRAM CLOCK TABLE"
TITLE = "SRAM clock insertion and skew"


def read_corner(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        raise ValueError(f"{path} holds no rows")
    return rows


def merge(corners):
    """One row per SRAM clock pin, flop statistic, reference and target, each with every corner."""
    merged = {}
    for corner, rows in corners.items():
        for row in rows:
            key = (row["kind"], row["name"])
            entry = merged.setdefault(key, {"kind": row["kind"], "name": row["name"], "macro": row["macro"],
                                            "limit_ns": row["limit_ns"], "values": {}, "verdicts": {}})
            entry["values"][corner] = {column: row[column] for column in COLUMNS}
            entry["verdicts"][corner] = row["verdict"]
    names = list(corners)
    srams = [entry for entry in merged.values() if entry["kind"] == "sram"]
    if not srams:
        raise ValueError("no SRAM row")
    for entry in merged.values():
        if set(entry["values"]) != set(names):
            raise ValueError(f"{entry['name']} is missing at {', '.join(set(names) - set(entry['values']))}")
    order = {"sram": 0, "reference": 1, "flop": 2, "target": 3}
    return sorted(merged.values(), key=lambda entry: (order[entry["kind"]],
                                                      entry["name"] if entry["kind"] == "sram" else ""))


def short_macro(name):
    found = re.search(r"_(\d+x\d+)_", name)
    return found.group(1) if found else name


def rst_table(headings, rows, spans=None):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headings, *rows)]
    if spans:
        for label, first, last in spans:
            width = sum(widths[first:last + 1]) + 2 * (last - first)
            if len(label) > width:
                widths[last] += len(label) - width

    def line(cells):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()

    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    if spans:
        cells = []
        underline = []
        column = 0
        for label, first, last in spans:
            width = sum(widths[first:last + 1]) + 2 * (last - first)
            cells.append(label.ljust(width))
            underline.append("-" * width)
            column = last + 1
        lines += ["  ".join(cells).rstrip(), "  ".join(underline)]
    lines += [line(headings), rule]
    lines += [line(row) for row in rows]
    lines.append(rule)
    return lines


def body(entries, corners, source):
    names = list(corners)
    sram_rows = []
    for entry in entries:
        if entry["kind"] != "sram":
            continue
        row = [f"``{entry['name']}``", short_macro(entry["macro"])]
        for corner in names:
            values = entry["values"][corner]
            row += [values["arrival_ns"], values["latency_ns"], values["counted_ns"], values["vs_mean_ns"]]
        sram_rows.append(row)
    headings = ["Pin", "Macro"] + ["arrival", "L", "counted", "offset"] * len(names)
    spans = [("SRAM clock pin", 0, 1)] + [(f"{corner} (ns)", 2 + 4 * index, 5 + 4 * index)
                                          for index, corner in enumerate(names)]

    summary_rows = []
    for entry in entries:
        values = [entry["values"][corner] for corner in names]
        if entry["kind"] == "reference":
            label = f"``{entry['name']}``" + (f" ({entry['macro']} output)" if entry["macro"] else ", the CLK pad's input")
            summary_rows.append([label] + [value["arrival_ns"] for value in values])
        elif entry["kind"] == "flop":
            summary_rows.append([f"flop arrival, {entry['name']}"] + [value["arrival_ns"] for value in values])
        elif entry["kind"] == "target":
            label = "insertion" if entry["name"] == "insertion" else "skew, SRAMs counted with L"
            summary_rows.append([f"{label} (limit {entry['limit_ns']})"] +
                                [f"{value['counted_ns']} {entry['verdicts'][corner]}"
                                 for value, corner in zip(values, names)])

    lines = [
        "Arrivals of core_clk count from the CLK pad's input (the ``clk`` port) with nominal delays,",
        "on sign-off's routed netlists and parasitics of both levels. L is the SRAM's internal clock",
        "latency, counted is the arrival plus L, and the offset is counted less the mean flop arrival.",
        "",
        source,
        "",
    ]
    lines += rst_table(headings, sram_rows, spans)
    lines.append("")
    lines += rst_table(["Reference and targets (ns)"] + names, summary_rows)
    return lines


def write_csv(path, entries, corners):
    names = list(corners)
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["item", "kind", "macro"] + [f"{corner}_{column}" for corner in names for column in COLUMNS]
                        + ["limit_ns"] + [f"{corner}_verdict" for corner in names])
        for entry in entries:
            writer.writerow([entry["name"], entry["kind"], entry["macro"]]
                            + [entry["values"][corner][column] for corner in names for column in COLUMNS]
                            + [entry["limit_ns"]] + [entry["verdicts"][corner] for corner in names])


def written_for(release):
    return f"Written by ``make handoff`` of release {release}" if release else "Written by ``make handoff``"


# Release 1.0's place in the document has markers without a release name.
def splice(table_file, document, release):
    with open(table_file) as handle:
        lines = handle.read().splitlines()
    # The hand-off's file starts with its title, which the document does not take.
    if len(lines) < 3 or lines[0] != TITLE:
        raise ValueError(f"{table_file} does not start with the title '{TITLE}'")
    table = lines[3:]
    if release and f"{written_for(release)} " not in " ".join(table):
        raise ValueError(f"{table_file} is not the table of release {release}")
    begin, end = (f"{BEGIN} {release}", f"{END} {release}") if release else (BEGIN, END)
    with open(document) as handle:
        text = handle.read().splitlines()
    if begin not in text or end not in text:
        raise ValueError(f"{document} has no '{begin}' and '{end}' lines")
    start = text.index(begin)
    stop = text.index(end)
    text = text[:start + 1] + [""] + table + [""] + text[stop:]
    with open(document, "w") as handle:
        handle.write("\n".join(text) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", nargs="+", default=[], metavar="NAME=CSV")
    parser.add_argument("--signoff", help="sign-off's report of the top")
    parser.add_argument("--commit", default="unknown")
    parser.add_argument("--release", help="the release that the table is written for, or spliced into")
    parser.add_argument("--rst")
    parser.add_argument("--csv")
    parser.add_argument("--splice", nargs=2, metavar=("TABLE", "DOCUMENT"))
    args = parser.parse_args()

    if args.splice:
        splice(*args.splice, args.release)
        print(f"{args.splice[1]}: SRAM clock table taken from {args.splice[0]}")
        return 0

    corners = {}
    for pair in args.corner:
        name, path = pair.split("=", 1)
        corners[name] = read_corner(path)
    entries = merge(corners)

    with open(args.signoff) as handle:
        report = json.load(handle)
    gds = [digest for name, digest in report.get("inputs", {}).items() if name.endswith(f"/{report.get('top')}.gds")]
    source = textwrap.fill(
        f"{written_for(args.release)} at commit {args.commit} from the clock check on sign-off's netlists and "
        f"parasitics (sign-off {report.get('version', '?')}, verdict {report.get('verdict', '?')}, top GDS "
        f"sha256 {gds[0][:16] if gds else 'unknown'}).", width=96)
    lines = [TITLE, "=" * len(TITLE), ""] + body(entries, corners, source)
    with open(args.rst, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    write_csv(args.csv, entries, corners)
    count = sum(entry["kind"] == "sram" for entry in entries)
    print(f"SRAM clock table: {count} SRAM clock pins at {', '.join(corners)} in {args.rst} and {args.csv}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        print(f"FAIL SRAM clock table: {error}")
        sys.exit(2)
