# Usage: klayout -b -r scripts/handoff/black_box_gds.py -rd in_gds=FILE -rd out_gds=FILE -rd lefs="LEF ..."
import re
import sys

import pya

BOUNDARY = pya.LayerInfo(100, 0)


def fail(reason):
    print(f"black box GDS: {reason}")
    sys.exit(1)


# MACRO OUTLINES
outlines = {}
for lef in lefs.split():  # noqa: F821
    text = open(lef).read()
    for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.S | re.M):
        outlines[name] = (float(width), float(height))
if not outlines:
    fail(f"no MACRO with a SIZE in {lefs}")  # noqa: F821

layout = pya.Layout()
layout.read(in_gds)  # noqa: F821
if len(layout.top_cells()) != 1:
    fail(f"{len(layout.top_cells())} top cells in {in_gds}")  # noqa: F821
top = layout.top_cell()

# BLACK BOXES
# The flow leaves the macro cells empty, because the kit ships no macro layout.
# Each one gets its LEF outline on the boundary layer and its name as a label,
# so that the cells keep their extent and are replaced by name at chip level.
boundary = layout.layer(BOUNDARY)
for name, (width, height) in sorted(outlines.items()):
    cell = layout.cell(name)
    if cell is None:
        fail(f"no cell {name} in {in_gds}")  # noqa: F821
    placed = sum(1 for _ in cell.each_parent_inst())
    if placed == 0:
        fail(f"{name} is not placed in {top.name}")
    cell.clear()
    box = pya.DBox(0, 0, width, height)
    cell.shapes(boundary).insert(box)
    cell.shapes(boundary).insert(pya.DText(name, pya.DTrans(box.center())))
    print(f"{name}: {placed} placed, outline {width} x {height} um on {BOUNDARY}")

# The output name need not end in .gds, so the format is set.
options = pya.SaveLayoutOptions()
options.format = "GDS2"
layout.write(out_gds, options)  # noqa: F821
print(f"wrote {out_gds}")  # noqa: F821
