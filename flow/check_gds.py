"""Read-back of the merged GDS: one top cell within the abstract's outline, and no empty cell."""

import re
import sys

import klayout.db as db


def fail(message):
    print(f"VIEWS FAIL: {message}")
    sys.exit(1)


gds_path, lef_path = sys.argv[1:3]

layout = db.Layout()
try:
    layout.read(gds_path)
    with open(lef_path) as lef:
        width, height = map(float, re.search(r"SIZE ([0-9.]+) BY ([0-9.]+)", lef.read()).groups())
except (OSError, RuntimeError, AttributeError) as error:
    fail(f"GDS check can't read its inputs: {error}")

tops = [cell.name for cell in layout.top_cells()]
if tops != ["razgrad_uoc"]:
    fail(f"{gds_path}: top cells {tops}, expected razgrad_uoc alone")

# The layout must lie within the outline. Pin shapes may end on its edge.
box = layout.top_cell().dbbox()
if box.left < 0 or box.bottom < 0 or box.right > width + 1e-3 or box.top > height + 1e-3:
    fail(f"{gds_path}: layout {box} leaves the outline {width} x {height}")

# Every cell that the block places must have its own layout. The kit's SRAM macros are the
# exception, because the kit gives them a LEF abstract and no GDS.
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
missing = [name for name in empty if not name.startswith("fakeram7_")]
if missing:
    fail(f"{gds_path}: cells without layout: {' '.join(missing)}")

print(f"razgrad_uoc.gds: {box.width():.2f} x {box.height():.2f} um drawn, "
      f"{layout.cells()} cells, {len(list(layout.layer_indexes()))} layers, "
      f"abstract only: {' '.join(empty) or 'none'}")
print("VIEWS PASS: GDS has one top cell within the outline")
