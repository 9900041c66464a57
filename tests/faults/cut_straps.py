import re
import sys

STRAP = re.compile(r"^\s+(\+ ROUTED|NEW) (M\d+) ([1-9]\d*) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
VIA = re.compile(r"^\s+(\+ ROUTED|NEW) M\d+ 0 \+ SHAPE \w+ \( (-?\d+) (-?\d+) \) via(\d+)_(\d+)_")


def outline(match):
    half = int(match.group(3)) // 2
    x0, y0, x1, y1 = (int(value) for value in match.group(4, 5, 6, 7))
    return min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half


if len(sys.argv) not in (3, 5):
    sys.exit("usage: cut_straps.py DEF LAYER [LOW_UM HIGH_UM]")
path, layer = sys.argv[1:3]
level = int(layer[1:])
with open(path) as stream:
    text = stream.read()
unit = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
band = [float(value) * unit for value in sys.argv[3:5]] or [float("-inf"), float("inf")]
lines = text.splitlines(keepends=True)
start = next(index for index, line in enumerate(lines) if line.startswith("SPECIALNETS"))
end = next(index for index, line in enumerate(lines) if line.startswith("END SPECIALNETS"))

# STRAPS
# A strap is cut when its centre line lies in the band: its y if it runs
# east-west, its x if it runs north-south.
cut = set()
for line in lines[start:end]:
    match = STRAP.match(line)
    if match and match.group(2) == layer:
        left, bottom, right, top = outline(match)
        centre = (bottom + top) / 2 if right - left > top - bottom else (left + right) / 2
        if band[0] <= centre <= band[1]:
            cut.add((left, bottom, right, top))
if not cut:
    sys.exit(f"{path}: no {layer} strap to cut")

# VIAS
# The vias that join a cut strap to the layer below or above go with it. When
# the first wire of a net goes, the next one takes its ROUTED keyword.
kept = lines[:start]
removed = 0
routed = False
for line in lines[start:end]:
    strap = STRAP.match(line)
    via = VIA.match(line)
    gone = False
    if strap and strap.group(2) == layer:
        gone = outline(strap) in cut
    elif via and level in (int(via.group(4)), int(via.group(5))):
        x, y = int(via.group(2)), int(via.group(3))
        gone = any(left <= x <= right and bottom <= y <= top for left, bottom, right, top in cut)
    if gone:
        removed += 1
        routed = routed or (strap or via).group(1) == "+ ROUTED"
        continue
    if routed and (strap or via):
        line = line.replace("NEW ", "+ ROUTED ", 1)
        routed = False
    kept.append(line)
kept += lines[end:]

with open(path, "w") as stream:
    stream.writelines(kept)
print(f"{path}: {len(cut)} {layer} straps cut, {removed} wires and vias removed")
