import os
import re

import pya

final_def = globals()["def"]
changed_path = globals()["changed"]
released_path = globals().get("released")
spares_path = globals()["spares"]
png = globals()["png"]

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
    os.path.join(platform, "lef", "sg13g2_io.lef"),
    os.path.join(platform, "lef", "bondpad_70x70.lef"),
    os.path.join(sram, "RM_IHPSG13_1P_512x32_c2_bm_bist.lef"),
    os.path.join(sram, "RM_IHPSG13_2P_512x32_c2_bm_bist.lef"),
]


def names_in(path):
    if not path or not os.path.exists(path):
        return set()
    return {line.split()[0].replace("\\", "") for line in open(path) if line.split() and not line.startswith("#")}


routed_nets = names_in(changed_path) | names_in(released_path)
used_spares = names_in(spares_path)
if not routed_nets or not used_spares:
    raise SystemExit("picture: no changed nets or no used spares given")

# master classes and sizes
classes = {}
sizes = {}
for path in lef_files:
    master = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 2 and words[0] == "CLASS":
                classes[master] = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = pya.DBox(0, 0, float(words[1]), float(words[3]))

# signal routing with net names, no supply grid, pins or labels
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.read_lef_with_def = False
config.lef_files = lef_files
config.net_property_name = "net"
config.produce_net_names = True
config.produce_lef_pins = False
config.produce_obstructions = False
config.produce_pins = False
config.produce_labels = False
config.produce_lef_labels = False
config.produce_special_routing = False
config.produce_blockages = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_fills = False
design = pya.Layout()
design.read(final_def, options)
top = design.top_cell()
die = top.dbbox()

picture = pya.Layout()
picture.dbu = design.dbu
chip = picture.create_cell("chip")
zoom = picture.create_cell("zoom")
names = ["routing", "cells", "macros", "pads", "clusters", "used_clusters", "used", "new", "frame"]
layers = {name: picture.layer(pya.LayerInfo(number + 1, 0, name)) for number, name in enumerate(names)}

# wiring of the routed nets apart from the rest
new_wiring = pya.Region()
for index in design.layer_indexes():
    if design.get_info(index).name in ("OUTLINE", "PLACEMENT_BLK"):
        continue
    for shape in top.shapes(index).each():
        net = shape.property("net")
        if net is not None and str(net).replace("\\", "") in routed_nets:
            new_wiring.insert(shape.polygon)
        else:
            chip.shapes(layers["routing"]).insert(shape)

cells = {}
for instance in top.each_inst():
    master = instance.cell.name
    kind = classes.get(master)
    if kind is None:
        continue
    name = str(instance.property(config.instance_property_name)).replace("\\", "")
    box = instance.dcplx_trans * sizes[master]
    if kind in ("PAD", "COVER"):
        chip.shapes(layers["pads"]).insert(box)
    elif kind == "BLOCK":
        chip.shapes(layers["macros"]).insert(box)
    elif kind == "CORE" and not master.startswith(("sg13g2_fill_", "sg13g2_decap_")):
        cells[name] = box

clusters = {}
for name, box in cells.items():
    match = re.match(r"^spare_(\d+)_", name)
    if match:
        clusters.setdefault(match.group(1), []).append(box)
    if name in used_spares:
        chip.shapes(layers["used"]).insert(box)
    else:
        chip.shapes(layers["cells"]).insert(box)
missing = used_spares - set(cells)
if missing:
    raise SystemExit(f"picture: used spares not in {final_def}: {' '.join(sorted(missing))}")

# clusters as squares of about 4 px, the used ones larger, in the chip view
marker = die.width() / 80
used_clusters = {re.match(r"^spare_(\d+)_", name).group(1) for name in used_spares}
for number, boxes in clusters.items():
    x = sum(box.center().x for box in boxes) / len(boxes)
    y = sum(box.center().y for box in boxes) / len(boxes)
    size = 2 * marker if number in used_clusters else marker
    layer = layers["used_clusters"] if number in used_clusters else layers["clusters"]
    chip.shapes(layer).insert(pya.DBox(x - size / 2, y - size / 2, x + size / 2, y + size / 2))
chip.shapes(layers["new"]).insert(new_wiring)

# the zoom: the used spares and the new wiring with 15 um around, square
area = pya.DBox()
for name in used_spares:
    area += cells[name]
area += new_wiring.bbox().to_dtype(design.dbu)
side = max(area.width(), area.height()) + 30.0
centre = area.center()
window = pya.DBox(centre.x - side / 2, centre.y - side / 2, centre.x + side / 2, centre.y + side / 2)
chip.shapes(layers["frame"]).insert(window)
clip = pya.Region(window.to_itype(picture.dbu))
for name in ("routing", "cells", "used", "new"):
    zoom.shapes(layers[name]).insert(pya.Region(chip.begin_shapes_rec(layers[name])) & clip)
for name in used_spares:
    zoom.shapes(layers["used"]).insert(cells[name])
zoom.shapes(layers["frame"]).insert(window)

# the zoom beside the chip, at the chip's height
scale = die.height() / side
gap = die.width() / 20
place = pya.DCplxTrans(scale, 0, False, die.right + gap - window.left * scale, die.bottom - window.bottom * scale)
canvas = picture.create_cell("picture")
canvas.insert(pya.DCellInstArray(chip.cell_index(), pya.DTrans()))
canvas.insert(pya.DCellInstArray(zoom.cell_index(), place))
print(f"{len(cells)} standard cells, {len(clusters)} spare clusters, {len(used_spares)} used spares, "
      f"{len(routed_nets)} routed nets, zoom {side:.0f} um at ({centre.x:.0f}, {centre.y:.0f})")

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.show_layout(picture, False)
view.active_cellview().cell = canvas
view.max_hier()
view.clear_layers()

# The last entry of the layer list is painted on top.
colours = [
    ("routing", 0xd4d8de, 0xd4d8de),
    ("cells", 0x9fbf9f, 0x9fbf9f),
    ("macros", 0x2f62b5, 0x2f62b5),
    ("pads", 0x6b6b6b, 0x6b6b6b),
    ("clusters", 0xd62828, 0x5a0a0a),
    ("used_clusters", 0xe000e0, 0x500050),
    ("used", 0xe000e0, 0x500050),
    ("new", 0x101010, 0x101010),
    ("frame", None, 0x101010),
]
for name, fill, frame in colours:
    node = pya.LayerPropertiesNode()
    node.source = f"{picture.get_info(layers[name]).layer}/0@1"
    node.frame_color = frame
    if fill is None:
        node.dither_pattern = 1
        node.width = 2
    else:
        node.fill_color = fill
        node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)

view.zoom_box(canvas.dbbox().enlarged(die.width() / 100, die.height() / 100))
view.save_image(png, 1000, 480)
print(f"wrote {png}")
