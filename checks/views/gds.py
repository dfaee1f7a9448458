import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--lef", required=True)
parser.add_argument("--top", required=True)
args = parser.parse_args()

misses = []
layout = db.Layout()
layout.read(args.gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != [args.top]:
    misses.append(f"top cells {tops}, where only {args.top} belongs")

# The abstract's SIZE is the die; the layout's box must start at the origin and match it.
with open(args.lef) as lef:
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", lef.read(), re.M)
if not size:
    misses.append(f"no SIZE in {args.lef}")
width, height = (float(value) for value in size.groups()) if size else (0.0, 0.0)
box = layout.cell(args.top).dbbox() if layout.has_cell(args.top) else db.DBox()
if (round(box.left, 3), round(box.bottom, 3), round(box.right, 3), round(box.top, 3)) != (0.0, 0.0, width, height):
    misses.append(f"outline {box} against the abstract's {width} x {height} um")

for miss in misses:
    print(f"MISS gds: {miss}")
print(f"views gds {'FAIL' if misses else 'PASS'}: top cell {', '.join(tops)}, "
      f"{box.width():.3f} x {box.height():.3f} um, {len(misses)} misses")
sys.exit(1 if misses else 0)
