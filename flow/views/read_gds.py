import argparse
import re
import sys
from collections import Counter
from pathlib import Path

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--lef", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--macro", action="append", default=[], metavar="CELL=COUNT")
parser.add_argument("--tolerance", type=float, default=0.5, help="um that the drawn box may exceed the outline")
args = parser.parse_args()
problems = []

# LAYOUT
layout = db.Layout()
layout.read(args.gds)
tops = [cell.name for cell in layout.top_cells()]
print(f"gds: {args.gds}, dbu {layout.dbu} um, {layout.cells()} cells, top cells {tops}")
if tops != [args.top]:
    problems.append(f"top cells {tops}, expected {args.top} alone")
top = layout.cell(args.top)
if top is None:
    sys.exit(f"read_gds: no cell {args.top}")

# SIZE AGAINST THE ABSTRACT
size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", Path(args.lef).read_text(), re.M)
if not size:
    sys.exit(f"read_gds: no SIZE in {args.lef}")
width, height = float(size.group(1)), float(size.group(2))
box = top.dbbox()
print(f"drawn box: ({box.left:.3f} {box.bottom:.3f}) to ({box.right:.3f} {box.top:.3f}), "
      f"{box.width():.3f} x {box.height():.3f} um; abstract {width} x {height} um")
if box.left < -args.tolerance or box.bottom < -args.tolerance \
        or box.right > width + args.tolerance or box.top > height + args.tolerance:
    problems.append(f"drawn box exceeds the abstract's outline by more than {args.tolerance} um")
if box.width() < width - 2 * args.tolerance or box.height() < height - 2 * args.tolerance:
    problems.append("drawn box is smaller than the abstract's outline")
drawn = [str(layout.get_info(index)) for index in layout.layer_indexes() if not top.bbox_per_layer(index).empty()]
print(f"layers drawn: {len(drawn)}")

# MACROS
placed = Counter(layout.cell(instance.cell_index).name for instance in top.each_inst())
print(f"instances in the top cell: {sum(placed.values())} of {len(placed)} cells")
for entry in args.macro:
    name, expected = entry.split("=")
    cell = layout.cell(name)
    if cell is None:
        problems.append(f"no cell {name}")
        continue
    shapes = sum(cell.shapes(index).size() for index in layout.layer_indexes())
    print(f"macro {name}: {placed[name]} placed, {shapes} shapes, {cell.child_cells()} child cells")
    if placed[name] != int(expected):
        problems.append(f"{name} placed {placed[name]} times, expected {expected}")

for problem in problems:
    print(f"read_gds: {problem}")
sys.exit(1 if problems else 0)
