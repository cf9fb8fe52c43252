#!/usr/bin/env python3
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout  # noqa: E402

total = 0
for item in sys.argv[1:]:
    path, top = item.rsplit(":", 1)
    total += sum(count for master, count in layout.netlist_masters(path, top).items() if master.startswith("sg13g2_sdf"))
if total == 0:
    sys.exit("no scan flop in " + " ".join(sys.argv[1:]))
print(total)
