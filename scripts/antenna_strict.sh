#!/usr/bin/env bash
set -euo pipefail

summarize() {
  python3 - "$1" <<'EOF'
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import defaultdict

path = sys.argv[1]
try:
    root = ElementTree.parse(path).getroot()
except (OSError, ElementTree.ParseError) as error:
    print(f"ANTENNA FAIL: {path} cannot be read ({error})")
    sys.exit(1)

# own and cumulative ratio of each step
metal_steps = {
    "Metal1": ("m1_ratio", "m1_ratio"),
    "Metal2": ("m2_ratio", "sum_m1_m2"),
    "Metal3": ("m3_ratio", "sum_m1_m3"),
    "Metal4": ("m4_ratio", "sum_m1_m4"),
    "Metal5": ("m5_ratio", "sum_m1_m5"),
    "TopMetal1": ("tm1_ratio", "sum_m1_tm1"),
    "TopMetal2": ("tm2_ratio", "sum_m1_tm2"),
}
via_steps = {
    "Via1": ("v1_ratio", "sum_v1"),
    "Via2": ("v2_ratio", "sum_v1_v2"),
    "Via3": ("v3_ratio", "sum_v1_v3"),
    "Via4": ("v4_ratio", "sum_v1_v4"),
    "TopVia1": ("tv1_ratio", "sum_v1_tv1"),
    "TopVia2": ("tv2_ratio", "sum_v1_tv2"),
}
families = {"b": metal_steps, "e": metal_steps, "d": via_steps, "f": via_steps}

rules = {}
for category in root.iterfind("categories/category"):
    description = category.findtext("description", "")
    limit = re.search(r"[=:] *([0-9]+(?:\.[0-9]+)?)\.?$", description)
    rules[category.findtext("name")] = float(limit.group(1)) if limit else None

expected = ["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]
expected += [f"Ant.{rule}_{step}" for rule in "be" for step in metal_steps]
expected += [f"Ant.{rule}_{step}" for rule in "df" for step in via_steps]
missing = [rule for rule in expected if rule not in rules]
if missing:
    print(f"ANTENNA FAIL: {path} lacks the rules {' '.join(missing)}, so the deck did not finish")
    sys.exit(1)

markers = []
for item in root.iterfind("items/item"):
    rule = item.findtext("category", "").strip("'")
    points, values = [], {}
    for value in item.iterfind("values/value"):
        text = value.text or ""
        number = re.match(r"\[#?([^\]]+)\] *float: *(\S+)$", text)
        if number:
            values[number.group(1)] = float(number.group(2))
        elif re.match(r"(polygon|box|edge|path)", text):
            points += [(float(x), float(y)) for x, y in re.findall(r"(-?[0-9.e+-]+),(-?[0-9.e+-]+)", text)]
    if rule not in rules or not points:
        print(f"ANTENNA FAIL: {path} has a marker of {rule or 'no rule'} without a known rule or shape")
        sys.exit(1)
    markers.append((rule, points, values))

def centre(points):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2

count = defaultdict(int)
for rule, _, _ in markers:
    count[rule] += 1
print(f"markers per rule ({path})")
for rule in rules:
    if count[rule]:
        limit = f"  limit {rules[rule]:g}" if rules[rule] is not None else ""
        print(f"  {rule:<18} {count[rule]:>6}{limit}")
clean = sum(1 for rule in rules if not count[rule])
print(f"  no markers on {'any of the' if clean == len(rules) else 'the other'} {clean} rules")

# Every gate of a net carries the same ratios. Markers of one rule family
# with the same ratios are taken as one place while each lies within 100 um
# of another, so identical nets apart are listed apart, and a net spread
# wider can be listed twice.
groups = defaultdict(list)
unrated = []
for rule, points, values in markers:
    family = re.match(r"Ant\.([bdef])_(\w+)$", rule)
    if family and family.group(2) in families[family.group(1)]:
        steps = families[family.group(1)]
        order = list(steps).index(family.group(2))
        own, cumulative = steps[family.group(2)]
        name = "metal" if steps is metal_steps else "via"
        key = tuple(sorted((tag, value) for tag, value in values.items() if tag.endswith("_ratio")))
    elif "ratio" in values:
        order, own, cumulative, name = 0, "ratio", "ratio", rule
        key = (values["ratio"], values.get("agate"))
    else:
        unrated.append((rule, points))
        continue
    if own not in values or cumulative not in values:
        unrated.append((rule, points))
        continue
    groups[(name, key)].append((order, rule, points, values[own], values[cumulative]))

rows = []
for (name, _), group in groups.items():
    centres = [centre(points) for _, _, points, _, _ in group]
    cluster = list(range(len(group)))
    for i in range(len(group)):
        for j in range(i):
            if abs(centres[i][0] - centres[j][0]) + abs(centres[i][1] - centres[j][1]) < 100:
                merged = cluster[i]
                cluster = [cluster[j] if c == merged else c for c in cluster]
    for c in sorted(set(cluster)):
        place = [entry for entry, d in zip(group, cluster) if d == c]
        first = min(order for order, *_ in place)
        gates = [entry for entry in place if entry[0] == first]
        _, rule, _, own, cumulative = gates[0]
        worst = max(entry[4] for entry in place)
        x, y = centre([point for _, _, points, _, _ in gates for point in points])
        rows.append((name, worst, len(gates), f"{x:.1f}, {y:.1f}", rule, own, cumulative, rules[rule], len(place)))
rows.sort(key=lambda row: (row[0], -row[1]))

if rows:
    print("places over a ratio limit (centre of the markers of the first rule over, ratios from the marker values)")
    print(f"  {'markers':>7}  {'place (um)':<20} {'first rule over':<18} {'own':>8} {'cumulative':>10} {'worst':>8} {'limit':>7} {'all':>5}")
    for _, worst, gates, place, rule, own, cumulative, limit, total in rows:
        print(f"  {gates:>7}  {place:<20} {rule:<18} {own:>8.1f} {cumulative:>10.1f} {worst:>8.1f} {limit:>7g} {total:>5}")

if unrated:
    print("markers without a ratio in the report (centre of the marker)")
    for rule in rules:
        spots = [centre(points) for marker_rule, points in unrated if marker_rule == rule]
        for x, y in spots[:20]:
            print(f"  {rule:<18} {x:.1f}, {y:.1f}")
        if len(spots) > 20:
            print(f"  {rule:<18} and {len(spots) - 20} more")

plural = "" if len(rows) == 1 else "s"
print(f"ANTENNA: {len(markers)} markers, {len(rows)} place{plural} over a ratio limit, {len(unrated)} markers without a ratio")
for name in sorted({row[0] for row in rows}):
    _, worst, _, place, rule, _, _, limit, _ = next(row for row in rows if row[0] == name)
    print(f"ANTENNA: worst {name} ratio {worst:.1f} at {place} um ({rule} first, limit {limit:g})")
EOF
}

# an existing report only
if [ "${1:-}" = --report ]; then
  summarize "${2:?usage: antenna_strict.sh --report REPORT}"
  exit
fi

gds=${1:?usage: antenna_strict.sh GDS [OUT_DIR]}
out=${2:-build/antenna/$(basename "$(dirname "$gds")")}
test -s "$gds" || { echo "ANTENNA FAIL: $gds missing"; exit 1; }
mkdir -p "$out"
rm -f "$out/antenna.lyrdb" "$out/summary.txt"

# stricter copy of the kit deck
# The kit credits a diode anywhere on the net to every layer. The copy takes
# the diode flag off and sets a layer's own ratio to 0 only when the net, as
# joined up to that layer, already reaches a diode.
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$out/antenna_strict.drc"

# a kit update that moves these lines would leave the kit's own deck
for line in "put('has_diode', 0)" '{ "d" => diode, var =>' "area(d) > 0.16 ? 0 : area(#{var})" "script_dir = '$decks'"; do
  grep -qF "$line" "$out/antenna_strict.drc" || { echo "ANTENNA FAIL: the stricter copy lacks: $line"; exit 1; }
done

# KLayout takes a relative report path from the layout's folder, and still
# exits 0 when it can't write the report there, so both paths are absolute.
start=$(date +%s)
klayout -b -r "$out/antenna_strict.drc" -rd input="$(realpath "$gds")" -rd topcell=rnc_chip \
  -rd report="$(realpath "$out")/antenna.lyrdb" -rd threads=1 > "$out/antenna.log" 2>&1 || {
  tail -20 "$out/antenna.log"
  echo "ANTENNA FAIL: the deck stopped, see $out/antenna.log"
  exit 1
}
if grep -q '^ERROR: ' "$out/antenna.log"; then
  grep -A3 '^ERROR: ' "$out/antenna.log"
  echo "ANTENNA FAIL: the deck reported an error, see $out/antenna.log"
  exit 1
fi
echo "deck $(( $(date +%s) - start )) s on $gds" | tee "$out/antenna.time"

summarize "$out/antenna.lyrdb" | tee "$out/summary.txt"
