import os

import pya

top_name = "rnc_chip"
tech_lef = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef", "sg13g2_tech.lef")
routing_layers = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
fill_layers = {"Activ": (1, 22), "GatPoly": (5, 22), "Metal1": (8, 22), "Metal2": (10, 22), "Metal3": (30, 22),
               "Metal4": (50, 22), "Metal5": (67, 22), "TopMetal1": (126, 22), "TopMetal2": (134, 22)}
passivation = (9, 0)
die_area = (189, 4)


def result(view, passed, text):
    print(f"{'PASS' if passed else 'FAIL'} {view}: {text}", flush=True)


def microns(box, dbu):
    return f"{box.width() * dbu:g} x {box.height() * dbu:g} um"


# layout
gds_view = top_name + ".gds"
openings = None
die = None
try:
    layout = pya.Layout()
    layout.read(os.path.join(views, gds_view))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top_name]:
        raise ValueError(f"top cells {tops}")
    top = layout.cell(top_name)
    dbu = layout.dbu
    die = pya.Region(top.shapes(layout.layer(*die_area))).bbox()
    if die.empty():
        raise ValueError("no die area")
    sealed = any(instance.cell.name == "sealring" for instance in top.each_inst())
    filled = [name for name, (number, datatype) in fill_layers.items()
              if layout.find_layer(number, datatype) is not None
              and not top.begin_shapes_rec(layout.find_layer(number, datatype)).at_end()]

    # The seal ring has its own passivation ring, which is no pad opening.
    passivated = pya.Region(top.begin_shapes_rec(layout.layer(*passivation))).merged()
    openings = [polygon.bbox() for polygon in passivated.each() if polygon.is_box()]
    passed = sealed and len(filled) == len(fill_layers) and len(openings) > 0
    result(gds_view, passed, f"top cell {top_name}, die {microns(die, dbu)}, "
           f"{'seal ring' if sealed else 'no seal ring'}, fill on {', '.join(filled) or 'no layer'}, "
           f"{len(openings)} pad openings")
except Exception as error:
    result(gds_view, False, str(error))

# abstract
# Each pin must be one bond pad's square with one passivation opening
# inside it, and every opening must lie under a pin.
lef_view = top_name + ".lef"
try:
    options = pya.LoadLayoutOptions()
    options.lefdef_config.lef_files = [tech_lef]
    abstract = pya.Layout()
    abstract.read(os.path.join(views, lef_view), options)
    if not abstract.has_cell(top_name):
        raise ValueError(f"no macro {top_name}")
    macro = abstract.cell(top_name)
    layers = {abstract.get_info(index).name: index for index in abstract.layer_indexes()}
    outline = pya.Region(macro.shapes(layers["OUTLINE"])).bbox()
    pins = {}
    for name, index in layers.items():
        if name.endswith(".LABEL"):
            boxes = list(pya.Region(macro.shapes(layers[name.replace(".LABEL", ".PIN")])).each())
            for label in macro.shapes(index).each():
                pin = [box.bbox() for box in boxes if box.bbox().contains(label.text.trans.disp.to_p())]
                pins.setdefault(label.text.string, []).extend(pin)
    blocked = [name for name in routing_layers
               if name + ".OBS" in layers and not macro.shapes(layers[name + ".OBS"]).is_empty()]
    pin_boxes = [(name, box) for name, boxes in pins.items() for box in boxes]
    pin_layers = sorted({name.split(".")[0] for name in layers if name.endswith(".PIN")})
    if openings is None:
        raise ValueError(f"{len(pins)} pins, not compared with the layout")
    scale = abstract.dbu / layout.dbu
    faults = []
    if outline.transformed(pya.ICplxTrans(scale)) != die:
        faults.append(f"outline {microns(outline, abstract.dbu)} against the die {microns(die, layout.dbu)}")
    for name, box in pin_boxes:
        inside = [opening for opening in openings if box.transformed(pya.ICplxTrans(scale)).contains(opening.center())]
        if len(inside) != 1:
            faults.append(f"pin {name} at {box.to_dtype(abstract.dbu)} over {len(inside)} openings")
    for opening in openings:
        if not any(box.transformed(pya.ICplxTrans(scale)).contains(opening.center()) for _, box in pin_boxes):
            faults.append(f"opening at {opening.to_dtype(layout.dbu)} under no pin")
    if blocked != routing_layers:
        faults.append(f"obstructions only on {', '.join(blocked)}")
    result(lef_view, not faults and len(pin_boxes) == len(openings),
           f"macro {top_name} {microns(outline, abstract.dbu)}, {len(pins)} pins with {len(pin_boxes)} squares "
           f"on {', '.join(pin_layers)}, {len(openings)} pad openings, obstructions on {', '.join(blocked)}"
           + "".join(f"; {fault}" for fault in faults[:3]))
except Exception as error:
    result(lef_view, False, str(error))
