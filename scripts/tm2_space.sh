#!/usr/bin/env bash
# TopMetal2 space beside a wide line (scripts/tm2_wide_space.drc) on a GDS:
#   scripts/tm2_space.sh GDS OUT_DIR     runs the deck on the GDS's top cell
#   scripts/tm2_space.sh --report LYRDB  reads a report only
# Prints each marker's centre and fails on any marker, and on a deck that
# stops or a report without the rule.
set -euo pipefail
cd "$(dirname "$0")/.."

summarize() {
  python3 - "$1" <<'PY'
import re
import sys
import xml.etree.ElementTree as ElementTree

path = sys.argv[1]
try:
    root = ElementTree.parse(path).getroot()
except (OSError, ElementTree.ParseError) as error:
    print(f"TM2 SPACE FAIL: {path} cannot be read ({error})")
    sys.exit(1)
rules = [category.findtext("name") for category in root.iterfind("categories/category")]
if "TM2.bR" not in rules:
    print(f"TM2 SPACE FAIL: {path} has no rule TM2.bR, so the deck did not finish")
    sys.exit(1)
markers = []
for item in root.iterfind("items/item"):
    rule = item.findtext("category", "").strip("'")
    text = " ".join(value.text or "" for value in item.iterfind("values/value"))
    points = [(float(x), float(y)) for x, y in re.findall(r"(-?[0-9.e+-]+),(-?[0-9.e+-]+)", text)]
    if rule != "TM2.bR" or not text.startswith("edge-pair") or len(points) != 4:
        print(f"TM2 SPACE FAIL: {path} has a marker that is not a TM2.bR edge pair: {rule} {text}")
        sys.exit(1)
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    # the space across the two edges, the run along them
    horizontal = points[0][1] == points[1][1]
    space = abs(points[0][1] - points[2][1]) if horizontal else abs(points[0][0] - points[2][0])
    run = max(xs) - min(xs) if horizontal else max(ys) - min(ys)
    markers.append(((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2, space, run))
for x, y, space, run in markers:
    print(f"  TM2.bR at ({x:.2f}, {y:.2f}): space {space:.2f} um over {run:.2f} um")
if markers:
    print(f"TM2 SPACE FAIL: {len(markers)} marker{'s' if len(markers) > 1 else ''} of TM2.bR ({path})")
    sys.exit(1)
print(f"TM2 SPACE PASS: 0 markers of TM2.bR ({path})")
PY
}

if [ "${1:-}" = "--report" ]; then
  summarize "$2"
  exit
fi

gds=$1 out=$2
mkdir -p "$out"
cat > "$out/top_cell.py" <<'PY'
import pya
layout = pya.Layout()
layout.read(gds)  # noqa: F821 (given by klayout -rd gds=GDS)
tops = [cell.name for cell in layout.top_cells() if not cell.bbox().empty()]
print(tops[0] if len(tops) == 1 else f"no single top cell: {tops}")
PY
top=$(klayout -b -r "$out/top_cell.py" -rd gds="$gds") || { echo "TM2 SPACE FAIL: $gds cannot be read"; exit 1; }
case "$top" in
  "no single top cell"*|"") echo "TM2 SPACE FAIL: $gds has $top"; exit 1 ;;
esac
rm -f "$out/tm2_space.lyrdb"
klayout -b -r scripts/tm2_wide_space.drc -rd input="$(realpath "$gds")" -rd top_cell="$top" \
  -rd report="$(realpath "$out")/tm2_space.lyrdb" > "$out/tm2_space.log" 2>&1 || {
  tail -20 "$out/tm2_space.log"; echo "TM2 SPACE FAIL: the deck stopped on $gds"; exit 1; }
summarize "$out/tm2_space.lyrdb"
