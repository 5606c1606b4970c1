import re
import resource
import sys
import time
import xml.etree.ElementTree as xml
from collections import Counter

import pya

top_name = "rnc_chip"
allowed = ["Metal1", "Metal2", "Metal3", "Metal4", "Via1", "Via2", "Via3"]
allowed_text = "Metal1 to Metal4 and Via1 to Via3"

settings = globals()
workers = int(settings.get("threads", 4))
tile = float(settings.get("tile", 200.0))
base_label = settings.get("base_label", "base")
new_label = settings.get("new_label", "new")
out = settings.get("out", "")
started = time.time()
report = []


def say(text=""):
    print(text, flush=True)
    report.append(text)


# the report file is written in every case, so that a failed comparison
# never leaves an older list behind
def finish(ok):
    if out:
        with open(out, "w") as handle:
            handle.write("\n".join(report) + "\n")
    sys.exit(0 if ok else 1)


def fail(message):
    say(f"FAIL masks: {message}")
    finish(False)


for name in ("base", "new", "layers"):
    if not settings.get(name):
        fail(f"no {name} given (-rd {name}=...)")
base_path = settings["base"]
new_path = settings["new"]


# layer names from the kit's layer properties, by GDS layer and datatype
def layer_table(path):
    names = {}
    try:
        root = xml.parse(path).getroot()
    except (OSError, xml.ParseError) as error:
        fail(f"cannot read the layer table {path}: {error}")
    for entry in root.iter("properties"):
        name = entry.findtext("name") or ""
        match = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        if name and match:
            names[(int(match[1]), int(match[2]))] = name
    return names


names = layer_table(settings["layers"])
allowed_layers = {}
for (layer, datatype), name in names.items():
    if name.split(".")[0] in allowed:
        allowed_layers[layer] = name.split(".")[0]
missing = [name for name in allowed if name not in allowed_layers.values()]
if missing:
    fail(f"the layer table {settings['layers']} names no {', '.join(missing)}")


def layer_name(key):
    if key in names:
        return names[key]
    if key[0] in allowed_layers:
        return f"{allowed_layers[key[0]]}.{key[1]}"
    return "unknown"


def read(label, path):
    layout = pya.Layout()
    try:
        layout.read(path)
    except Exception as error:
        fail(f"cannot read {label} {path}: {str(error).splitlines()[0]}")
    if not layout.has_cell(top_name) or not layout.cell(top_name).is_top():
        tops = " ".join(cell.name for cell in layout.top_cells()) or "none"
        fail(f"{label} {path} has no top cell {top_name} (top cells: {tops})")
    return layout, layout.cell(top_name)


base, base_top = read(base_label, base_path)
new, new_top = read(new_label, new_path)
if abs(base.dbu - new.dbu) > 1e-12:
    fail(f"database units differ, {base.dbu} um in {base_path} and {new.dbu} um in {new_path}")
dbu = base.dbu
keys = sorted({(info.layer, info.datatype) for layout in (base, new)
               for info in (layout.get_info(index) for index in layout.layer_indexes())})
for key in keys:
    base.layer(*key)
    new.layer(*key)
say(f"mask comparison of {top_name}, flattened, layer by layer")
say(f"  {base_label}: {base_path}")
say(f"  {new_label}: {new_path}")
say()


# shapes under the top cell, flattened: each cell's own shapes times the
# number of its placements
def placements(layout, top):
    count = Counter({top.cell_index(): 1})
    for index in layout.each_cell_top_down():
        if count[index]:
            for inst in layout.cell(index).each_inst():
                count[inst.cell_index] += count[index] * inst.size()
    return count


def flat_shapes(layout, top):
    total = Counter()
    for index, count in placements(layout, top).items():
        cell = layout.cell(index)
        for key in keys:
            total[key] += count * cell.shapes(layout.layer(*key)).size()
    return total


base_shapes = flat_shapes(base, base_top)
new_shapes = flat_shapes(new, new_top)
for label, path, shapes in ((base_label, base_path, base_shapes), (new_label, new_path, new_shapes)):
    if not sum(shapes.values()):
        fail(f"empty comparison, {label} {path} holds no shape under {top_name}")

# geometry: the XOR of each layer in tiles, each tile flattened alone
processor = pya.TilingProcessor()
processor.threads = workers
processor.tile_size(tile, tile)
processor.dbu = dbu
xors = {}
for number, key in enumerate(keys):
    processor.input(f"a{number}", base, base_top.cell_index(), base.layer(*key))
    processor.input(f"b{number}", new, new_top.cell_index(), new.layer(*key))
    xors[key] = pya.Region()
    processor.output(f"x{number}", xors[key])
    processor.queue(f"_output(x{number}, a{number} ^ b{number})")
processor.execute("mask comparison")
xor_seconds = time.time() - started


# texts: a placement at the top whose cell carries the same texts in both
# layouts gives the same flat texts, so only the placements and top texts
# that differ are flattened and compared
def text_layers():
    found = set()
    for layout in (base, new):
        for cell in layout.each_cell():
            for key in keys:
                if key not in found and not cell.shapes(layout.layer(*key)).is_empty():
                    for shape in cell.shapes(layout.layer(*key)).each(pya.Shapes.STexts):
                        found.add(key)
                        break
    return sorted(found)


def placement(inst):
    text = str(inst.cplx_trans)
    if inst.is_regular_array():
        text += f" {inst.a} {inst.b} {inst.na} {inst.nb}"
    return text


def signatures(layout, top, layers):
    signature = {}
    for index in layout.each_cell_bottom_up():
        if index == top.cell_index():
            continue
        cell = layout.cell(index)
        items = []
        for key in layers:
            for shape in cell.shapes(layout.layer(*key)).each(pya.Shapes.STexts):
                items.append(f"{key} {shape.text}")
        for inst in cell.each_inst():
            if signature.get(inst.cell_index):
                items.append(f"{signature[inst.cell_index]} {placement(inst)}")
        signature[index] = hash("\n".join(sorted(items))) if items else None
    return signature


def top_entries(layout, top, layers):
    signature = signatures(layout, top, layers)
    entries = Counter()
    examples = {}
    for key in layers:
        for shape in top.shapes(layout.layer(*key)).each(pya.Shapes.STexts):
            entries[("text", key, str(shape.text))] += 1
    for inst in top.each_inst():
        if signature.get(inst.cell_index):
            entry = ("cell", signature[inst.cell_index], placement(inst))
            entries[entry] += 1
            examples.setdefault(entry, []).append(inst)
    return entries, examples


def flat_texts(layout, entries, examples, layers):
    found = Counter()
    for entry, count in entries.items():
        if entry[0] == "text":
            found[entry[1:]] += count
            continue
        for inst in examples[entry][:count]:
            for element in inst.cell_inst.each_cplx_trans():
                for key in layers:
                    shapes = layout.cell(inst.cell_index).begin_shapes_rec(layout.layer(*key))
                    shapes.shape_flags = pya.Shapes.STexts
                    while not shapes.at_end():
                        text = shapes.shape().text.transformed(element * shapes.trans())
                        found[(key, str(text))] += 1
                        shapes.next()
    return found


layers_with_texts = text_layers()
base_entries, base_examples = top_entries(base, base_top, layers_with_texts)
new_entries, new_examples = top_entries(new, new_top, layers_with_texts)
base_texts = flat_texts(base, base_entries - new_entries, base_examples, layers_with_texts)
new_texts = flat_texts(new, new_entries - base_entries, new_examples, layers_with_texts)
text_changes = Counter()
for (key, text), count in ((base_texts - new_texts) + (new_texts - base_texts)).items():
    text_changes[key] += count

# table and verdict
say(f"{'layer':<24} {'gds':>7} {'xor um2':>14} {'xor polygons':>12} {'texts':>6} "
    f"{'shapes ' + base_label:>14} {'shapes ' + new_label:>14}  changed")
changed = []
for key in keys:
    region = xors[key]
    area = region.area() * dbu * dbu
    polygons = region.merged().count() if not region.is_empty() else 0
    is_changed = not region.is_empty() or text_changes[key] > 0
    if is_changed:
        changed.append(key)
    say(f"{layer_name(key):<24} {key[0]:>4}/{key[1]:<2} {area:>14.3f} {polygons:>12} {text_changes[key]:>6} "
        f"{base_shapes[key]:>14} {new_shapes[key]:>14}  {'yes' if is_changed else 'no'}")
say()

masks = {}
for key in changed:
    masks.setdefault(layer_name(key).split(".")[0], []).append(f"{key[0]}/{key[1]}")
say("changed masks: " + (", ".join(f"{mask} ({' '.join(pairs)})" for mask, pairs in masks.items()) or "none"))
seconds = time.time() - started
memory = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024
say(f"{len(keys)} layers compared in {seconds:.0f} s ({xor_seconds:.0f} s to the end of the XOR), "
    f"{workers} threads, {tile:g} um tiles, peak memory {memory:.0f} MB")

outside = [key for key in changed if key[0] not in allowed_layers]
if outside:
    fail(f"{len(outside)} changed layers outside {allowed_text}: "
         + ", ".join(f"{layer_name(key)} {key[0]}/{key[1]}" for key in outside))
if changed:
    say(f"PASS masks: {len(changed)} changed layers, all within {allowed_text}")
else:
    say(f"PASS masks: no layer changed, {len(keys)} layers equal")
finish(True)
