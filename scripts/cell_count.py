#!/usr/bin/env python3
# Cell count of a synthesized netlist

import re
import sys

CELL = re.compile(r"^\s+(\d+)\s+([\d.Ee+-]+)\s+(\S+_ASAP7_75t_\S+)$")

cells = 0
area = 0.0
flops = 0
buffers = 0
# Count only the design hierarchy's totals where synthesis kept modules,
# because each module's own list comes before it.
with open(sys.argv[1]) as report:
    lines = report.read().splitlines()
for index, line in enumerate(lines):
    if line.startswith("=== design hierarchy ==="):
        lines = lines[index:]
        break

for line in lines:
    match = CELL.match(line)
    if not match:
        continue
    count, cell_area, name = int(match[1]), float(match[2]), match[3]
    cells += count
    area += cell_area
    if name.startswith(("DFF", "ASYNC_DFF")):
        flops += count
    if name.startswith("BUF"):
        buffers += count

print(f"cells              {cells}")
print(f"cell area um2      {area:.1f}")
print(f"flops              {flops}")
print(f"buffers            {buffers}")
