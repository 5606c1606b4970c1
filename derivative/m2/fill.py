import re
import sys
import time

import pya

top_name = "rnc_chip"


# klayout exits with 0 on sys.exit with a message
def fail(message):
    print("error: " + message, file=sys.stderr)
    sys.exit(1)


workers = int(globals().get("threads", 4))
started = time.time()


def progress(step):
    print(f"{time.time() - started:6.1f} s  {step}", flush=True)


def read(path):
    layout = pya.Layout()
    layout.read(path)
    if not layout.has_cell(top_name):
        fail(f"{path} holds no cell {top_name}")
    return layout, layout.cell(top_name)


layout, top = read(in_gds)
base, base_top = read(base_gds)
dbu = layout.dbu
if base.dbu != dbu:
    fail(f"{base_gds} and {in_gds} differ in their database unit")
progress("read the streamed design and the base layout")


def units(value):
    return int(round(value / dbu))


# seal ring and fill cells, copied from the base
def copy_cell(name):
    source = base.cell(name)
    if source is None:
        fail(f"{base_gds} has no cell {name}")
    if layout.has_cell(name):
        fail(f"{in_gds} already holds a cell {name}")
    target = layout.create_cell(name)
    target.copy_tree(source)
    return target


fill_pattern = re.compile(r"fill_(feol|metal[1-5]|topmetal[12])_\w+$")
copied = {}
for instance in base_top.each_inst():
    name = instance.cell.name
    if name != "sealring" and not fill_pattern.match(name):
        continue
    if name not in copied:
        copied[name] = copy_cell(name)
if "sealring" not in copied:
    fail(f"{base_gds} has no seal ring")

# the changed layers and their fill rules, as the base's fill script has them
metals = {"metal1": 8, "metal2": 10, "metal3": 30, "metal4": 50}
spacing = units(0.42)


# wiring of the top cell: its own shapes and its vias, without the cells
def wiring(source, cell, number):
    region = pya.Region()
    for datatype in (0, 2):
        index = source.find_layer(number, datatype)
        if index is None:
            continue
        shapes = cell.begin_shapes_rec(index)
        shapes.unselect_all_cells()
        shapes.select_cells([cell.cell_index()] + [child for child in cell.each_child_cell()
                                                   if source.cell(child).name.startswith("VIA_")])
        region.insert(shapes)
    return region.merged()




# passes of the refill, those of the base's fill script: (cell, pitch, grid
# origin or None for a grid of the pocket's own)
def passes(name, number):
    pitch = 3.84 if number in (8, 10) else 4.2
    found = [(f"fill_{name}_3000", pitch, (0, 0))]
    for size in (2.0, 1.0):
        found.append((f"fill_{name}_{int(size * 1000)}", size + 0.42, None if number in (10, 30) else (0, 0)))
    return found


die = pya.Region(top.shapes(layout.layer(189, 4))).bbox()
interior = pya.Region(base_top.begin_shapes_rec(base.layer(39, 0))).holes()
if die.empty() or interior.count() != 1:
    fail("no die area or no single seal ring interior")
fill_area = interior.sized(-units(5.0))
pad_pattern = re.compile(r"sg13g2_(IOPad\w+|Filler\d+|Corner)$|bondpad_\w+$|RM_IHPSG13_\w+$")
blocked = pya.Region([pya.Polygon(instance.bbox()) for instance in top.each_inst() if pad_pattern.match(instance.cell.name)])

def placed_as(target, instance):
    copy = instance.cell_inst.dup()
    copy.cell_index = target
    return copy


# Activ, GatPoly, Metal5 and the top metals keep the base's fill as it is
kept = {}
for instance in base_top.each_inst():
    name = instance.cell.name
    if name not in copied or name == "sealring":
        continue
    target = copied[name].cell_index()
    metal = re.match(r"fill_(metal[1-4])_", name)
    if metal:
        kept.setdefault(metal.group(1), []).append((target, instance))
    else:
        top.insert(placed_as(target, instance))
progress("seal ring and the fill of Activ, GatPoly, Metal5 and the top metals copied")

# each fill cell holds one square, taken from the base, whose layout
# stays unchanged: a query on the layout that is being filled would sort its
# instances again after every insertion
footprints = {}
for name, cell in copied.items():
    if name != "sealring":
        footprints[cell.cell_index()] = base.cell(name).bbox()

# Metal1 to Metal4: the base's squares, less those that a changed wire
# comes too close to; the pockets round the changes are filled again
windows = {}
for name, number in metals.items():
    before = wiring(base, base_top, number)
    after = wiring(layout, top, number)
    changed = after ^ before
    near = (after - before).sized(spacing)
    window = changed.sized(units(5.0)) & fill_area

    # squares in the window are judged one by one, the rest stay as placed
    local = set()
    for polygon in window.each_merged():
        for instance in base_top.each_overlapping_inst(polygon.bbox()):
            local.add((instance.cell_index, str(instance.cell_inst)))
    squares = pya.Region()
    freed = before - after
    dropped = 0
    count = 0
    for target, instance in kept.get(name, []):
        box = footprints[target]
        if (instance.cell_index, str(instance.cell_inst)) not in local:
            top.insert(placed_as(target, instance))
            count += instance.size()
            continue
        for trans in instance.cell_inst.each_trans():
            square = box.transformed(pya.Trans(trans.disp))
            count += 1
            if near.interacting(pya.Region(square)).is_empty():
                top.insert(pya.CellInstArray(target, pya.Trans(trans.disp)))
                squares.insert(square)
            else:
                freed.insert(square)
                dropped += 1

    # the pockets that the dropped squares and the removed wires leave,
    # clear of the design's own shapes on the layer, the kept squares and
    # the rule layers of the base's fill script
    refilled = 0
    if not freed.is_empty():
        obstacles = pya.Region()
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.layer != number or info.datatype in (22, 25):
                continue
            obstacles.insert(pya.Region(pya.RecursiveShapeIterator(layout, top, index, window.bbox())))
        for rule_number, distance in ((26, 1.0), (160, 0)):
            index = layout.find_layer(rule_number, 0)
            if index is not None:
                obstacles.insert(pya.Region(pya.RecursiveShapeIterator(layout, top, index, window.bbox())).sized(
                    units(distance) - spacing))
        allowed = (window & freed.sized(spacing)) - obstacles.sized(spacing) - squares.sized(spacing) - blocked.sized(spacing)
        scratch = layout.create_cell("fill_scratch")
        for cell_name, pitch, origin in passes(name, number):
            if allowed.is_empty():
                break
            cell = layout.cell(cell_name)
            box = footprints[cell.cell_index()]
            steps = (pya.Vector(units(pitch), 0), pya.Vector(0, units(pitch)))
            scratch.fill_region(allowed, cell.cell_index(), box, *steps,
                                None if origin is None else pya.DPoint(*origin).to_itype(dbu),
                                None, pya.Vector(spacing, spacing), None)
            # a new square keeps the fill spacing from every other square
            for instance in scratch.each_inst():
                for trans in instance.cell_inst.each_trans():
                    square = box.transformed(pya.Trans(trans.disp))
                    if squares.interacting(pya.Region(square.enlarged(spacing - 1, spacing - 1))).is_empty():
                        top.insert(pya.CellInstArray(cell.cell_index(), pya.Trans(trans.disp)))
                        squares.insert(square)
                        refilled += 1
            scratch.clear_insts()
            allowed = allowed - squares.sized(spacing)
        layout.delete_cell(scratch.cell_index())
    windows[name] = (number, window)
    progress(f"{name}: base squares {count}, dropped {dropped}, refilled {refilled}, "
             f"changed wiring {changed.area() * dbu * dbu:.1f} um2 in a window of {window.area() * dbu * dbu:.0f} um2")

# seal ring where the base has it
for instance in base_top.each_inst():
    if instance.cell.name == "sealring":
        top.insert(placed_as(copied["sealring"].cell_index(), instance))

# density in the windows, drawn shapes and fill, against the base
def coverage(source, cell, number, window):
    region = pya.Region()
    for index in source.layer_indexes():
        info = source.get_info(index)
        if info.layer == number and info.datatype != 25:
            region.insert(pya.Region(pya.RecursiveShapeIterator(source, cell, index, window.bbox())))
    return (region & window).area() / window.area()


for name, (number, window) in windows.items():
    if not window.is_empty():
        progress(f"{name}: density in the window {100 * coverage(base, base_top, number, window):.1f}% in the base, "
                 f"{100 * coverage(layout, top, number, window):.1f}% now")

save = pya.SaveLayoutOptions()
save.write_context_info = False
layout.write(out_gds, save)
progress(f"wrote {out_gds}")
