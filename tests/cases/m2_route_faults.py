import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="design", required=True)
parser.add_argument("--changed", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

text = open(args.design).read()
nets_start = text.index("\nNETS ")
components_start = text.index("\nCOMPONENTS ")
changed = {line.split()[0] for line in open(args.changed) if line.split() and not line.startswith("#")}


def write(name, content):
    path = os.path.join(args.out, name + ".def")
    with open(path, "w") as out:
        out.write(content)
    print(f"wrote {path}")


# held: the first held net whose wiring opens on a vertical segment is
# moved by one track
nets_end = text.index("\nEND NETS", nets_start)
starts = [match for match in re.finditer(r"\n    - (\S+) ", text[nets_start:nets_end])]
for match, following in zip(starts, starts[1:]):
    if match.group(1) in changed:
        continue
    entry_start = nets_start + match.start()
    entry = text[entry_start:nets_start + following.start()]
    segment = re.search(r"\+ ROUTED Metal[234] \( (\d+) \d+ \) \( \* \d+ \)", entry)
    if segment:
        start = entry_start + segment.start(1)
        write("held", text[:start] + str(int(segment.group(1)) + 480) + text[start + len(segment.group(1)):])
        break
else:
    sys.exit("no held net with a vertical first segment")

# upper: a Metal5 wire on the first changed net that has wiring
for name in sorted(changed):
    match = re.search(r"\n    - " + re.escape(name) + r" [^;]*?\+ ROUTED \S+ \( (\d+) (\d+)", text[nets_start:])
    if match:
        end = text.index(";", nets_start + match.end())
        x, y = int(match.group(1)), int(match.group(2))
        write("upper", text[:end] + f"\n      NEW Metal5 ( {x} {y} ) ( {x + 4800} * ) " + text[end:])
        break
else:
    sys.exit("no changed net with wiring")

# cell: the first placed component moved by one site
match = re.search(r"\+ PLACED \( (\d+) ", text[components_start:])
start = components_start + match.start(1)
write("cell", text[:start] + str(int(match.group(1)) + 480) + text[start + len(match.group(1)):])
