import os
import sys

import pya

top_name = "rnc_chip"
shift_um = 2.0

layout = pya.Layout()
layout.read(in_gds)
if not layout.has_cell(top_name):
    print(f"{in_gds} has no cell {top_name}")
    sys.exit(1)
top = layout.cell(top_name)
active = layout.layer(1, 0)
poly = layout.layer(5, 0)


# a logic cell with transistors, not a fill, tap or decap cell
def logic_cell(cell):
    if not cell.name.startswith("sg13g2_") or any(part in cell.name for part in ("fill", "decap", "tap")):
        return False
    return not cell.bbox_per_layer(active).empty() and not cell.bbox_per_layer(poly).empty()


# the standard cell instance nearest the middle of the die moved east
middle = top.bbox().center()
chosen = None
for inst in top.each_inst():
    if not inst.is_regular_array() and logic_cell(inst.cell):
        distance = inst.bbox().center().distance(middle)
        if chosen is None or distance < chosen[0]:
            chosen = (distance, inst)
if chosen is None:
    print(f"{in_gds} has no standard cell instance with Activ and GatPoly")
    sys.exit(1)
inst = chosen[1]
name = inst.cell.name
origin = inst.dcplx_trans.disp
inst.transform(pya.DTrans(shift_um, 0.0))
print(f"{name} at {origin.x:.3f} {origin.y:.3f} moved {shift_um} um east")
layout.write(os.path.join(out_dir, "moved.gds"))

# the first 64 kB of the release's file
with open(in_gds, "rb") as source, open(os.path.join(out_dir, "truncated.gds"), "wb") as target:
    target.write(source.read(65536))

# one box under another top cell, and an empty top cell of the right name
for file_name, cell_name, shapes in (("no_top.gds", top_name + "_other", True), ("empty.gds", top_name, False)):
    small = pya.Layout()
    small.dbu = layout.dbu
    cell = small.create_cell(cell_name)
    if shapes:
        cell.shapes(small.layer(8, 0)).insert(pya.Box(0, 0, 1000, 1000))
    small.write(os.path.join(out_dir, file_name))
print(f"fault GDS files in {out_dir}: moved.gds truncated.gds no_top.gds empty.gds")
