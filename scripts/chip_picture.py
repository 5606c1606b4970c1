import os
import re

import pya

final_def = globals()["def"]
base_def = globals().get("base_def")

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

# halos as the floorplan sets them
settings_path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "settings.tcl")
with open(settings_path) as settings_file:
    settings = settings_file.read()
macro_halo = float(re.search(r"^set macro_halo (\S+)", settings, re.M).group(1))
macro_pin_halo = float(re.search(r"^set macro_pin_halo (\S+)", settings, re.M).group(1))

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


def filler(name, master):
    return master.startswith(("sg13g2_fill_", "sg13g2_decap_")) or name.startswith("FILLER")


def component_names(path):
    names = set()
    inside = False
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                words = line.split()
                if len(words) >= 3 and words[0] == "-":
                    names.add(words[1].replace("\\", ""))
    return names


# design, with signal routing and without pins, labels and the supply grid
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.read_lef_with_def = False
config.lef_files = lef_files
config.produce_lef_pins = False
config.produce_obstructions = False
config.produce_pins = False
config.produce_labels = False
config.produce_lef_labels = False
config.produce_special_routing = False
config.produce_via_geometry = False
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
canvas = picture.create_cell("chip")
layers = {}
for number, name in enumerate(["bands", "routing", "cells", "lane_cells", "band_edges", "pads", "macros", "eco"]):
    layers[name] = picture.layer(pya.LayerInfo(number + 1, 0, name))

for index in design.layer_indexes():
    if design.get_info(index).name not in ("OUTLINE", "PLACEMENT_BLK"):
        canvas.shapes(layers["routing"]).insert(top.shapes(index))

# instances by class
pads = []
macros = {}
cells = {}
for instance in top.each_inst():
    master = instance.cell.name
    kind = classes.get(master)
    if kind is None:
        continue
    name = str(instance.property(config.instance_property_name)).replace("\\", "")
    box = instance.dcplx_trans * sizes[master]
    if kind in ("PAD", "COVER"):
        pads.append(box)
    elif kind == "BLOCK":
        macros[name] = box
    elif kind == "CORE" and not filler(name, master):
        cells[name] = box

# lane bands, between the facing history and coefficient macros of a lane
lane_pattern = re.compile(r"^u_core\.g_lane\[(\d+)\]\.u_lane\.u_(hist|coef)\.u_macro$")
lanes = {}
for name, box in macros.items():
    match = lane_pattern.match(name)
    if match:
        lanes.setdefault(match.group(1), {})[match.group(2)] = box
bands = []
for roles in lanes.values():
    if "hist" not in roles or "coef" not in roles:
        continue
    history = roles["hist"]
    coefficients = roles["coef"]
    if abs(history.left - coefficients.left) < 1e-3 and coefficients.top < history.bottom:
        bands.append(pya.DBox(history.left - macro_halo / 2, coefficients.top + macro_pin_halo,
                              history.right + macro_halo / 2, history.bottom - macro_pin_halo))

# shapes
for box in bands:
    canvas.shapes(layers["bands"]).insert(box)
    canvas.shapes(layers["band_edges"]).insert(box)
for box in pads:
    canvas.shapes(layers["pads"]).insert(box)
for box in macros.values():
    canvas.shapes(layers["macros"]).insert(box)
for box in cells.values():
    centre = box.center()
    inside = any(band.contains(centre) for band in bands)
    canvas.shapes(layers["lane_cells" if inside else "cells"]).insert(box)

# cells that the ECO added, as squares of about 5 px at the README's 320 px
added = []
if base_def:
    base_names = component_names(base_def)
    added = [name for name in cells if name not in base_names]
marker = die.width() / 64
for name in added:
    centre = cells[name].center()
    canvas.shapes(layers["eco"]).insert(pya.DBox(centre.x - marker / 2, centre.y - marker / 2,
                                                 centre.x + marker / 2, centre.y + marker / 2))
print(f"{len(pads)} pad ring cells, {len(macros)} macros, {len(bands)} lane bands, "
      f"{len(cells)} standard cells, {len(added)} ECO cells")

# view
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.show_layout(picture, False)
view.max_hier()
view.clear_layers()

# The last entry of the layer list is painted on top.
colours = [
    ("bands", 0xfbe0b4, 0xfbe0b4),
    ("routing", 0xd4d8de, 0xd4d8de),
    ("cells", 0x74a874, 0x74a874),
    ("lane_cells", 0xe58a1f, 0xe58a1f),
    ("band_edges", None, 0x8a4a00),
    ("pads", 0x6b6b6b, 0x6b6b6b),
    ("macros", 0x2f62b5, 0x2f62b5),
    ("eco", 0xe000e0, 0x500050),
]
for name, fill, frame in colours:
    node = pya.LayerPropertiesNode()
    node.source = f"{picture.get_info(layers[name]).layer}/0@1"
    node.frame_color = frame
    if fill is None:
        node.dither_pattern = 1
        node.width = 3
    else:
        node.fill_color = fill
        node.dither_pattern = 0
        node.width = 1
    view.insert_layer(view.end_layers(), node)

frame = die.enlarged(die.width() / 200, die.height() / 200)
view.save_image_with_options(png, 1280, 1280, 0, 0, 0, frame, False)
