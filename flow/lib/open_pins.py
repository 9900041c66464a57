"""Opens the abstract's layer blockages around the partition's signal pins.

The abstract blocks each layer in use over the whole partition, its own pins
included, and the router then finds no access point on them at the top. Each
signal pin gets a notch of its own shape grown by the given spacing, so
that the top's wire reaches the pin from the edge while the partition's own
wires behind the pin stay blocked.

    python3 open_pins.py PARTITION.lef LAYER=SPACING_UM ...

The blockage reaches a little past the partition's edge, and the notches
cut through that too, so that the pins stay open from outside.
"""

import re
import sys


def subtract(box, holes):
    """Rectangles covering box less the holes, merged along x then y."""
    x0, y0, x1, y1 = box
    xs = sorted({x0, x1} | {min(max(h[i], x0), x1) for h in holes for i in (0, 2)})
    ys = sorted({y0, y1} | {min(max(h[i], y0), y1) for h in holes for i in (1, 3)})
    rows = []
    for low, high in zip(ys, ys[1:]):
        if high <= low:
            continue
        middle = (low + high) / 2
        cut = [h for h in holes if h[1] < middle < h[3]]
        spans = []
        for left, right in zip(xs, xs[1:]):
            if right <= left:
                continue
            centre = (left + right) / 2
            if any(h[0] < centre < h[2] for h in cut):
                continue
            if spans and abs(spans[-1][1] - left) < 1e-9:
                spans[-1][1] = right
            else:
                spans.append([left, right])
        rows.append((low, high, [tuple(span) for span in spans]))
    rects = []
    open_rects = {}
    for low, high, spans in rows:
        following = {}
        for span in spans:
            if span in open_rects:
                start = open_rects.pop(span)
                following[span] = start
            else:
                following[span] = low
        for span, start in open_rects.items():
            rects.append((span[0], start, span[1], previous_high))
        open_rects = following
        previous_high = high
    for span, start in open_rects.items():
        rects.append((span[0], start, span[1], previous_high))
    return rects


def main():
    path = sys.argv[1]
    spacing = {}
    for item in sys.argv[2:]:
        layer, value = item.split("=")
        spacing[layer] = float(value)
    text = open(path).read()

    holes = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
        if re.search(r"USE (POWER|GROUND)", body):
            continue
        layer = None
        for line in body.splitlines():
            match = re.match(r"\s*LAYER (\S+) ;", line)
            if match:
                layer = match.group(1)
                continue
            match = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line)
            if match and layer in spacing:
                x0, y0, x1, y1 = map(float, match.groups())
                grow = spacing[layer]
                holes.setdefault(layer, []).append(
                    (x0 - grow, y0 - grow, x1 + grow, y1 + grow))

    obs = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
    if obs is None:
        sys.exit("open_pins: the abstract has no obstructions")
    lines = []
    layer = None
    opened = 0
    for line in obs.group(1).splitlines():
        match = re.match(r"\s*LAYER (\S+) ;", line)
        if match:
            layer = match.group(1)
            lines.append(line)
            continue
        match = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line)
        if not match:
            sys.exit(f"open_pins: unread obstruction line: {line}")
        box = tuple(map(float, match.groups()))
        if layer not in holes:
            lines.append(line)
            continue
        for rect in subtract(box, holes[layer]):
            lines.append("     RECT  %.3f %.3f %.3f %.3f ;" % rect)
        opened += len(holes[layer])
    if opened == 0:
        sys.exit("open_pins: no signal pin lies on a blocked layer")
    text = text[:obs.start(1)] + "\n".join(lines) + "\n" + text[obs.end(1):]
    open(path, "w").write(text)
    print(f"open_pins: {opened} pin notches in {', '.join(sorted(holes))}")


if __name__ == "__main__":
    main()
