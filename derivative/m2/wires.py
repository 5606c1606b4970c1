import argparse
import collections
import os
import re
import sys

upper_layers = {"Metal5", "TopMetal1", "TopMetal2", "Via4", "TopVia1", "TopVia2"}
patch_layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4"]
tech_lef = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef", "sg13g2_tech.lef")


def fail(message):
    print("FAIL " + message)
    sys.exit(1)


def read_tech():
    text = open(tech_lef).read()
    order = {name: index for index, name in enumerate(re.findall(r"^LAYER (\S+)", text, re.M))}
    widths = {}
    for name, body in re.findall(r"^LAYER (\S+)\s*\n(.*?)^END \1", text, re.M | re.S):
        if re.search(r"TYPE\s+ROUTING", body):
            widths[name] = int(round(float(re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M).group(1)) * 1000))
    vias = {}
    for name, body in re.findall(r"^via\s+(\S+).*?\n(.*?)^\s*END \1\b", text, re.M | re.S | re.I):
        vias[name] = sorted(set(re.findall(r"^\s*LAYER (\S+)", body, re.M)), key=order.get)
    return widths, vias, order


class Design:
    def __init__(self, path):
        self.path = path
        self.text = open(path).read()
        self.widths, self.vias, order = read_tech()
        for name, layers in re.findall(r"^\s*- (\S+) .*?\+ LAYERS (\S+ \S+ \S+)", self.section("VIAS"), re.M):
            self.vias[name] = sorted(layers.split(), key=order.get)
        self.nets = self.entries("NETS")
        self.special = self.entries("SPECIALNETS")

    def bounds(self, name):
        start = self.text.find(f"\n{name} ")
        end = self.text.find(f"\nEND {name}", start)
        if start < 0 or end < 0:
            fail(f"{self.path} has no {name} section")
        return start + 1, end + 1

    def section(self, name):
        start, end = self.bounds(name)
        return self.text[start:end]

    # entries by name, each as (connections and properties, wiring)
    def entries(self, name):
        body = self.section(name)
        body = body[body.find("\n") + 1:]
        found = {}
        for entry in re.split(r"\n(?=\s*- )", body.strip("\n")):
            entry = entry.strip()
            net = entry.split()[1]
            routed = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD) ", entry)
            if routed:
                found[net] = (entry[:routed.start()].rstrip(), entry[routed.start():].rstrip(" ;\n"))
            else:
                found[net] = (entry.rstrip(" ;\n"), "")
        return found

    def connections(self, header):
        return frozenset(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", header))

    # shapes of a regular net's wiring: ("wire", layer, box) for a segment with
    # its extensions or a patch, ("via", name, x, y) for a via
    def shapes(self, wiring):
        found = []
        tokens = wiring.replace("(", " ( ").replace(")", " ) ").split()
        position = 0
        layer = None
        points = []
        last = None
        while position < len(tokens):
            token = tokens[position]
            if token in ("+", "ROUTED", "FIXED", "COVER", "NEW"):
                if token != "+":
                    layer = None
                position += 1
                continue
            if layer is None:
                layer = token
                points = []
                position += 1
                continue
            if token == "(":
                close = tokens.index(")", position)
                values = tokens[position + 1:close]
                position = close + 1
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 else None
                point = (x, y, extension)
                if points:
                    found.append(("wire", layer, self.segment(layer, points[-1], point)))
                points.append(point)
                last = point
                continue
            if token == "RECT":
                close = tokens.index(")", position)
                dx1, dy1, dx2, dy2 = (int(value) for value in tokens[position + 2:close])
                position = close + 1
                x, y = last[0], last[1]
                found.append(("wire", layer, (x + dx1, y + dy1, x + dx2, y + dy2)))
                continue
            if token in ("MASK", "VIRTUAL", "STYLE", "TAPER", "TAPERRULE", "SHAPE"):
                fail(f"{self.path}: wiring keyword {token} is not handled")
            if token not in self.vias:
                fail(f"{self.path}: via {token} is not defined")
            found.append(("via", token, last[0], last[1]))
            layers = self.vias[token]
            layer = layers[-1] if layer == layers[0] else layers[0]
            points = [last]
            position += 1
        return found

    def segment(self, layer, start, end):
        width = self.widths[layer]
        half = width // 2
        (x0, y0, e0), (x1, y1, e1) = start, end
        e0 = half if e0 is None else e0
        e1 = half if e1 is None else e1
        if x0 == x1 and y0 != y1:
            if y0 > y1:
                (y0, e0), (y1, e1) = (y1, e1), (y0, e0)
            return (x0 - half, y0 - e0, x0 + half, y1 + e1)
        if y0 == y1 and x0 != x1:
            if x0 > x1:
                (x0, e0), (x1, e1) = (x1, e1), (x0, e0)
            return (x0 - e0, y0 - half, x1 + e1, y0 + half)
        fail(f"{self.path}: segment ({x0} {y0}) ({x1} {y1}) on {layer} is not a straight wire")

    def layer_of(self, shape):
        if shape[0] == "wire":
            return [shape[1]]
        return self.vias[shape[1]]


# special wiring that draws exactly the shapes of a regular net: each
# segment and patch as a path of its own, with the extensions written out,
# and each via at its point
def special_wiring(design, shapes):
    lines = []
    for shape in shapes:
        if shape[0] == "via":
            _, name, x, y = shape
            lines.append(f"{design.vias[name][0]} 0 ( {x} {y} ) {name}")
            continue
        _, layer, (x1, y1, x2, y2) = shape
        width, height = x2 - x1, y2 - y1
        if width <= 0 or height <= 0:
            continue
        if width % 2 and height % 2:
            boxes = [(x1, y1, x2, y2 - 1), (x1, y1 + 1, x2, y2)]
        else:
            boxes = [(x1, y1, x2, y2)]
        # a path along the longer side, unless that would make its width odd
        for bx1, by1, bx2, by2 in boxes:
            horizontal = bx2 - bx1 >= by2 - by1
            if (by2 - by1) % 2:
                horizontal = False
            elif (bx2 - bx1) % 2:
                horizontal = True
            if horizontal:
                middle = (by1 + by2) // 2
                lines.append(f"{layer} {by2 - by1} ( {bx1} {middle} ) ( {bx2} {middle} )")
            else:
                middle = (bx1 + bx2) // 2
                lines.append(f"{layer} {bx2 - bx1} ( {middle} {by1} ) ( {middle} {by2} )")
    if not lines:
        return ""
    return "\n      + ROUTED " + "\n      NEW ".join(lines)


def read_names(path):
    names = []
    for line in open(path):
        line = line.split("#")[0].strip()
        if line:
            names.append(line.split()[0])
    if not names:
        fail(f"{path} names no net")
    return names


# the database escapes the brackets of flattened names, a list may not
def find_nets(names, *designs):
    found = []
    for name in names:
        escaped = re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)
        for candidate in (name, escaped):
            if any(candidate in design.nets for design in designs):
                found.append(candidate)
                break
        else:
            fail(f"changed net {name} is in none of {' '.join(design.path for design in designs)}")
    return found


def layer_counts(design, shapes):
    counts = collections.Counter()
    for shape in shapes:
        counts[shape[1] if shape[0] == "wire" else design.vias[shape[1]][1]] += 1
    return counts


def describe(counts):
    return " ".join(f"{layer} {counts[layer]}" for layer in sorted(counts)) or "none"


# the patched design against the base: cells, pins and connections
def check_patch(base, patched, changed):
    for name in ("COMPONENTS", "PINS"):
        if base.section(name) != patched.section(name):
            fail(f"{name.lower()} of {patched.path} differ from {base.path}: the patch must not touch cells or pins")
    moved = set()
    for name in set(base.nets) | set(patched.nets):
        before = base.connections(base.nets[name][0]) if name in base.nets else None
        after = patched.connections(patched.nets[name][0]) if name in patched.nets else None
        if before != after:
            moved.add(name)
    # a net that the patch renamed is gone from the patched design, and its
    # pins are on a listed net there
    listed_pins = set()
    for name in changed:
        if name in patched.nets:
            listed_pins |= patched.connections(patched.nets[name][0])
    renamed = {name for name in moved - set(changed)
               if name not in patched.nets and base.connections(base.nets[name][0]) <= listed_pins}
    for name in sorted(renamed):
        print(f"  {name}: renamed, its pins are on a changed net")
    unlisted = sorted(moved - set(changed) - renamed)
    if unlisted:
        fail(f"{len(unlisted)} nets change their pins but are not listed as changed: {' '.join(unlisted[:10])}")
    print(f"changed nets: {len(changed)}, {len(moved)} of them with other pins")
    for name in changed:
        pins_before = len(base.connections(base.nets[name][0])) if name in base.nets else 0
        pins_after = len(patched.connections(patched.nets[name][0])) if name in patched.nets else 0
        layers = layer_counts(base, base.shapes(base.nets[name][1])) if name in base.nets else collections.Counter()
        print(f"  {name}: pins {pins_before} -> {pins_after}, base wiring {describe(layers)}")
        high = sorted(set(layers) & upper_layers)
        if high:
            fail(f"changed net {name} has wiring on {' '.join(high)} in {base.path}; routed again on Metal1 to "
                 "Metal4 it would change those masks")

    return sorted(renamed)

def read_released(path, *designs):
    if not path or not os.path.isfile(path) or not any(line.split("#")[0].strip() for line in open(path)):
        return []
    return find_nets(read_names(path), *designs)


def hold(args):
    base = Design(args.base)
    patched = Design(args.open)
    changed = find_nets(read_names(args.changed), base, patched)
    check_patch(base, patched, changed)
    released = read_released(args.release, base, patched)
    for name in released:
        layers = layer_counts(base, base.shapes(base.nets[name][1]))
        print(f"  released {name}: base wiring {describe(layers)}")
        if set(layers) & upper_layers:
            fail(f"released net {name} has wiring on Metal5 or above and cannot be routed again")
    routed = set(changed) | set(released)

    # every other net moves to the special nets with its wiring
    nets = []
    special = []
    shapes = 0
    for name, (header, wiring) in patched.nets.items():
        if name in routed:
            if wiring and name in changed:
                fail(f"changed net {name} still has wiring in {args.open}")
            nets.append(f"    {header} ;")
            continue
        drawn = patched.shapes(wiring)
        shapes += len(drawn)
        special.append(f"    {header}{special_wiring(patched, drawn)} ;")
    start, end = patched.bounds("SPECIALNETS")
    body = patched.text[start:end]
    body = body[body.find("\n") + 1:]
    nets_start, nets_end = patched.bounds("NETS")
    if nets_start < end:
        fail(f"{args.open}: NETS ahead of SPECIALNETS is not handled")
    text = (patched.text[:start] + f"SPECIALNETS {len(patched.special) + len(special)} ;\n" + body
            + "\n".join(special) + "\n" + patched.text[end:nets_start]
            + f"NETS {len(nets)} ;\n" + "\n".join(nets) + "\n" + patched.text[nets_end:])
    with open(args.out, "w") as out:
        out.write(text)
    print(f"held nets: {len(special)} with {shapes} shapes, as special wiring; nets to route: {len(nets)}, "
          f"{len(released)} of them released")
    print(f"wrote {args.out}")


# shapes of the supply wiring on Metal5 and above, one a line of the DEF
def special_upper(design):
    found = collections.Counter()
    for name, (header, wiring) in design.special.items():
        for line in wiring.split("\n"):
            words = line.replace("(", " ").replace(")", " ").split()
            if set(words) & upper_layers or any(set(design.vias.get(word, ())) & upper_layers for word in words):
                found[(name, " ".join(words))] += 1
    return found


def regular_upper(design):
    found = collections.Counter()
    for name, (header, wiring) in design.nets.items():
        for shape in design.shapes(wiring):
            if (set([shape[1]]) if shape[0] == "wire" else set(design.vias[shape[1]])) & upper_layers:
                found[(name, shape)] += 1
    return found


def compare(args):
    base = Design(args.base)
    new = Design(args.new)
    changed = find_nets(read_names(args.changed), base, new)
    renamed = check_patch(base, new, changed)
    released = read_released(args.release, base, new)
    failures = []
    if base.section("SPECIALNETS") != new.section("SPECIALNETS"):
        failures.append("the supply wiring differs")

    # held nets: every shape as before, counted by layer
    before = collections.Counter()
    after = collections.Counter()
    differ = []
    held = sorted((set(base.nets) | set(new.nets)) - set(changed) - set(released) - set(renamed))
    for name in held:
        old_shapes = collections.Counter(base.shapes(base.nets[name][1]) if name in base.nets else [])
        new_shapes = collections.Counter(new.shapes(new.nets[name][1]) if name in new.nets else [])
        before.update(layer_counts(base, old_shapes.elements()))
        after.update(layer_counts(new, new_shapes.elements()))
        if old_shapes != new_shapes:
            differ.append(name)
    if differ:
        failures.append(f"{len(differ)} held nets changed their wiring: {' '.join(differ[:10])}")

    # changed and released nets: their layers before and after
    old_changed = collections.Counter()
    new_changed = collections.Counter()
    for name in changed + released + renamed:
        if name in base.nets:
            old_changed.update(layer_counts(base, base.shapes(base.nets[name][1])))
        if name not in new.nets:
            continue
        drawn = new.shapes(new.nets[name][1])
        counts = layer_counts(new, drawn)
        new_changed.update(counts)
        outside = sorted(set(counts) - set(patch_layers))
        if outside:
            failures.append(f"net {name} is routed on {' '.join(outside)}")
        if len(new.connections(new.nets[name][0])) > 1 and not drawn:
            failures.append(f"changed net {name} has no wiring")

    # every shape on Metal5 and above, of any net
    upper_before = regular_upper(base) + special_upper(base)
    upper_after = regular_upper(new) + special_upper(new)
    if upper_before != upper_after:
        failures.append(f"{sum((upper_before - upper_after).values())} shapes on Metal5 and above lost, "
                        f"{sum((upper_after - upper_before).values())} added")

    print(f"{'layer':10} {'held, base':>12} {'held, new':>12} {'routed, base':>13} {'routed, new':>12}")
    for layer in patch_layers + ["Via4", "Metal5"]:
        print(f"{layer:10} {before[layer]:12} {after[layer]:12} {old_changed[layer]:13} {new_changed[layer]:12}")
    print(f"held nets: {len(held)}, with other wiring: {len(differ)}; routed again: {len(changed)} changed, "
          f"{len(released)} released")
    print(f"shapes on Metal5 and above, supply wiring included: {sum(upper_before.values())} in the base, "
          f"{sum(upper_after.values())} in the new design")
    for failure in failures:
        print("FAIL hold: " + failure)
    if failures:
        sys.exit(1)
    print("PASS hold: held nets and every shape on Metal5 and above as in the base")


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
command = commands.add_parser("hold")
command.add_argument("--base", required=True)
command.add_argument("--open", required=True)
command.add_argument("--changed", required=True)
command.add_argument("--release")
command.add_argument("--out", required=True)
command = commands.add_parser("compare")
command.add_argument("--release")
command.add_argument("--base", required=True)
command.add_argument("--new", required=True)
command.add_argument("--changed", required=True)
arguments = parser.parse_args()
{"hold": hold, "compare": compare}[arguments.command](arguments)
