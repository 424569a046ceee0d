# The hand-off GDS: one top cell named after the design, and every block
# merged with shapes of its own. Run as:
#   klayout -b -r check_gds.py -rd gds=FILE -rd design=NAME -rd blocks="NAME ..."
import sys

import pya

layout = pya.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
failures = []
if tops != [design]:
    failures.append(f"top cells {tops}, expected {design}")

for name in blocks.split():
    if not layout.has_cell(name):
        failures.append(f"no cell {name}")
        continue
    cell = layout.cell(name)
    if cell.is_empty() or cell.bbox().empty():
        failures.append(f"cell {name} has no shapes")

for line in failures:
    print(f"FAIL: {gds}: {line}")
print(f"{gds}: top cell {', '.join(tops)}, {layout.cells()} cells, blocks {blocks or 'none'}: "
      f"{'FAIL' if failures else 'pass'}")
sys.exit(1 if failures else 0)
