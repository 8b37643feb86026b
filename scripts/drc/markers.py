import re
import sys
import xml.etree.ElementTree as ElementTree

# markers of each tile's report that touch the tile itself, not its border. The tiles keep
# only a band of each SRAM's metal along its outline, so a marker inside an SRAM within the
# rules' reach (1 um) of the band's inner edge comes from the cut of the kit's own layout there.
folder = sys.argv[1]
macros = [tuple(map(float, line.split())) for line in open(f"{folder}/macros.txt")]


def band_cut(xs, ys):
    for x0, y0, x1, y1, band in macros:
        if min(xs) < x0 or max(xs) > x1 or min(ys) < y0 or max(ys) > y1:
            continue
        reach = 1.0
        within = (min(xs) > x0 + band + reach and max(xs) < x1 - band - reach
                  and min(ys) > y0 + band + reach and max(ys) < y1 - band - reach)
        outside = (max(xs) < x0 + band - reach or min(xs) > x1 - band + reach
                   or max(ys) < y0 + band - reach or min(ys) > y1 - band + reach)
        if not within and not outside:
            return True
    return False


inside_macros = {}
counts = {}
missing = []
exits = {}
for line in open(f"{folder}/tiles.log"):
    match = re.match(r"(\S+) exit (\d+) after (\d+) s$", line.strip())
    if match:
        exits[match[1]] = int(match[2])
for line in open(f"{folder}/tiles.txt"):
    name, *edges = line.split()
    left, bottom, right, top = map(float, edges)
    if exits.get(name) != 0:
        missing.append(f"{name}: the deck exited with {exits.get(name, 'no status')}")
        continue
    try:
        root = ElementTree.parse(f"{folder}/{name}.lyrdb").getroot()
    except (OSError, ElementTree.ParseError) as error:
        missing.append(f"{name}: {error}")
        continue
    for item in root.iter("item"):
        rule = item.findtext("category").strip("'")
        points = [(float(x), float(y)) for value in item.iter("value")
                  for x, y in re.findall(r"(-?[0-9.]+),(-?[0-9.]+)", value.text or "")]
        if not points:
            missing.append(f"{name}: marker of {rule} without a place")
            continue
        xs, ys = zip(*points)
        if max(xs) < left or min(xs) > right or max(ys) < bottom or min(ys) > top:
            continue
        if band_cut(xs, ys):
            inside_macros[rule] = inside_macros.get(rule, 0) + 1
        else:
            counts[rule] = counts.get(rule, 0) + 1
            if counts[rule] <= 3:
                print(f"marker {rule} in {name} at ({min(xs):.3f}, {min(ys):.3f})")

for rule, count in sorted(counts.items()):
    print(f"rule {rule}: {count} markers")
for rule, count in sorted(inside_macros.items()):
    print(f"not judged: rule {rule}, {count} markers on the inner edge of an SRAM's band")
for problem in missing:
    print(f"not checked: {problem}")
print(f"extra rules: {sum(counts.values())} markers in {len(counts)} rules, {len(missing)} problems")
sys.exit(1 if counts or missing else 0)
