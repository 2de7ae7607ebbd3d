#!/usr/bin/env python3
# Cells and flops by unit

import re
import sys

if len(sys.argv) != 2:
    sys.exit("usage: unit_size.py SYNTH_STAT.txt")
stat_file = sys.argv[1]
print(f"unit_size: reading {stat_file}")

# Read each module's own cell list
modules = {}
module = None
for line in open(stat_file):
    header = re.match(r"^=== (.+) ===", line)
    if header:
        module = header.group(1)
        modules[module] = {"cells": 0, "area": 0.0, "flops": 0, "gates": 0}
        continue
    if module is None or module == "design hierarchy":
        continue
    words = line.split()
    if len(words) == 3 and words[2] == "cells" and words[0].isdigit():
        modules[module]["cells"] = int(words[0])
        modules[module]["area"] = float(words[1])
    elif len(words) == 3 and words[0].isdigit() and re.search(r"_ASAP7_75t_(L|R|SL)$", words[2]):
        if re.match(r"(DFF|SDF)", words[2]):
            modules[module]["flops"] += int(words[0])
        elif words[2].startswith("ICG"):
            modules[module]["gates"] += int(words[0])
modules.pop("design hierarchy", None)
if not modules:
    sys.exit("unit_size: FAIL: no module found in " + stat_file)

# Sum the instances of each unit under its instance name
units = {}
for name, figures in modules.items():
    path = name.split("$", 1)[1] if "$" in name else name
    parts = path.split(".")
    unit = parts[1] if len(parts) > 1 else "top level"
    unit = re.sub(r"^g_bank\[\d+\]", "g_bank", unit)
    total = units.setdefault(unit, {"cells": 0, "area": 0.0, "flops": 0, "gates": 0})
    for key in total:
        total[key] += figures[key]
cells = sum(unit["cells"] for unit in units.values())
flops = sum(unit["flops"] for unit in units.values())
if cells == 0 or flops == 0:
    sys.exit("unit_size: FAIL: no cells or no flops counted")

# Print the table, largest unit first
print()
print(".. list-table::")
print("   :header-rows: 1")
print()
print("   * - Unit\n     - Cells\n     - Flops\n     - Clock gates\n     - Cell area (um2)")
for name, unit in sorted(units.items(), key=lambda item: -item[1]["cells"]):
    print(f"   * - ``{name}``\n     - {unit['cells']:,}\n     - {unit['flops']:,}\n     - {unit['gates']:,}\n"
          f"     - {unit['area']:,.0f}")
print(f"   * - total\n     - {cells:,}\n     - {flops:,}\n     - {sum(u['gates'] for u in units.values()):,}\n"
      f"     - {sum(u['area'] for u in units.values()):,.0f}")
