import sys

import pya

top_name = "rnc_chip"


# klayout exits with 0 on sys.exit with a message
def fail(message):
    print("error: " + message, file=sys.stderr)
    sys.exit(1)


def read(path):
    layout = pya.Layout()
    layout.read(path)
    if not layout.has_cell(top_name):
        fail(f"{path} holds no cell {top_name}")
    return layout, layout.cell(top_name)


base, base_top = read(base_gds)
new, new_top = read(new_gds)
margin = int(round(float(globals().get("margin", 10.0)) / new.dbu))


# the top cell's own shapes, its vias and its fill on one layer
def top_level(layout, cell, number, datatype):
    index = layout.find_layer(number, datatype)
    if index is None:
        return pya.Region()
    shapes = cell.begin_shapes_rec(index)
    shapes.unselect_all_cells()
    shapes.select_cells([cell.cell_index()] + [child for child in cell.each_child_cell()
                                               if layout.cell(child).name.startswith(("VIA_", "fill_"))])
    return pya.Region(shapes)


# every place where a metal, via or fill of Metal1 to Metal5 differs
changed = pya.Region()
for number in (8, 19, 10, 29, 30, 49, 50, 66, 67):
    for datatype in (0, 2, 22):
        changed += top_level(base, base_top, number, datatype) ^ top_level(new, new_top, number, datatype)
if changed.is_empty():
    fail("the two layouts do not differ on Metal1 to Metal5")
box = changed.bbox().enlarged(margin, margin)
print(f"changed region {changed.bbox().to_dtype(new.dbu)}, clip {box.to_dtype(new.dbu)}")

# the fault case: a Metal2 square 0.1 um beside the new wiring's first
# Metal2 shape, closer than the spacing rule allows
if globals().get("fault"):
    added = (top_level(new, new_top, 10, 0) - top_level(base, base_top, 10, 0)).merged()
    if added.is_empty():
        fail("no new Metal2 wiring to place the fault beside")
    edge = next(added.each()).bbox()
    square = pya.Box(edge.right + 100, edge.bottom, edge.right + 300, edge.bottom + 200)
    new_top.shapes(new.layer(10, 0)).insert(square)
    print(f"fault: Metal2 square at {square.to_dtype(new.dbu)}")

for layout, cell, path in ((base, base_top, base_clip), (new, new_top, new_clip)):
    clip = layout.cell(layout.clip(cell.cell_index(), box))
    clip.name = "clip"
    options = pya.SaveLayoutOptions()
    options.write_context_info = False
    options.select_cell(clip.cell_index())
    layout.write(path, options)
    print(f"wrote {path}")
