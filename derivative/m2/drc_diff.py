import argparse
import collections
import sys
import xml.etree.ElementTree as ElementTree

parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True)
parser.add_argument("--new", required=True)
args = parser.parse_args()


# markers by rule and place: the clip's own edges give the same markers in
# both layouts, so only those of the new layout alone count
def markers(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print(f"FAIL drc_clip: {path} cannot be read ({error})")
        sys.exit(1)
    found = collections.Counter()
    for item in root.find("items"):
        rule = item.find("category").text.strip("'")
        found[(rule, tuple(value.text for value in item.find("values")))] += 1
    return found


base = markers(args.base)
new = markers(args.new)
added = new - base
gone = base - new
print(f"markers: {sum(base.values())} in the base clip, {sum(new.values())} in the new clip, "
      f"{sum(gone.values())} gone")
if added:
    rules = collections.Counter(rule for rule, _ in added.elements())
    print(f"FAIL drc_clip: {sum(added.values())} markers only in the new clip: "
          + ", ".join(f"{rule} {count}" for rule, count in sorted(rules.items())))
    for rule, values in list(added)[:20]:
        print(f"  {rule}: {' '.join(values)}")
    sys.exit(1)
print("PASS drc_clip: no marker of the new clip that the base clip lacks")
