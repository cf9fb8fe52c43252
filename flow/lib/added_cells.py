"""Cells of a changed layout that its start does not hold, fill cells left out, one name a line."""
import re
import sys


def components(path):
    text = open(path).read()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    return dict(re.findall(r"^\s*- (\S+) (\S+)", section, re.M))


def main():
    start, changed, out = sys.argv[1:4]
    before = components(start)
    added = sorted(name for name, master in components(changed).items()
                   if name not in before and not master.startswith("sg13g2_fill"))
    if not added:
        sys.exit(f"added_cells: {changed} adds no cell to {start}")
    with open(out, "w") as handle:
        handle.write("\n".join(added) + "\n")
    print(f"added_cells: {len(added)} cells")


if __name__ == "__main__":
    main()
