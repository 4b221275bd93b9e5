#!/usr/bin/env python3
"""Writes the top's supply feed points into its sign-off configuration.

The chip grid on TopMetal2 continues past the outline's left and right edges,
so every TopMetal2 strap end that lies on one of those edges is a feed point.
Strap ends at the notch face the range-FFT block and feed nothing.

    feed_points.py DEF TOML           rewrite the [power] table in TOML
    feed_points.py DEF TOML --check   fail if the table differs from the DEF
"""
import re
import sys

LAYER = "TopMetal2"
NETS = ("VDD", "VSS")
INSET_UM = 1.0  # the point sits on the strap, just inside its end
BEGIN = "# FEED POINTS"
END = "# END FEED POINTS"


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.findall(r"-?\d+", re.search(r"DIEAREA(.*?);", text, re.S).group(1))]
    xs = die[0::2]
    special = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M)
    if not special:
        sys.exit("feed_points: no SPECIALNETS in " + path)
    straps = {net: [] for net in NETS}
    for block in re.split(r"^\s*- ", special.group(0), flags=re.M)[1:]:
        net = block.split()[0]
        if net not in straps:
            continue
        pattern = LAYER + r" (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)"
        for width, x1, y1, x2, y2 in re.findall(pattern, block):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            straps[net].append((int(x1), int(y1), int(x2), int(y2)))
    return units, min(xs), max(xs), straps


def feed_points(units, left, right, straps):
    points = {}
    for net, segments in straps.items():
        points[net] = []
        for x1, y1, x2, y2 in segments:
            if y1 != y2:
                continue
            low, high = min(x1, x2), max(x1, x2)
            if low == left:
                points[net].append((low / units + INSET_UM, y1 / units))
            if high == right:
                points[net].append((high / units - INSET_UM, y1 / units))
        if not points[net]:
            sys.exit(f"feed_points: no {LAYER} strap of {net} reaches the left or right edge")
        points[net].sort(key=lambda p: (p[1], p[0]))
    return points


def table(points):
    lines = [BEGIN + " (written by scripts/feed_points.py from the top's DEF)", "[power]"]
    for net, places in points.items():
        lines.append(f"sources.{net} = [")
        lines += [f'  ["{LAYER}", {x:.3f}, {y:.3f}],' for x, y in places]
        lines.append("]")
    lines.append(END)
    return "\n".join(lines)


def main():
    if len(sys.argv) not in (3, 4) or (len(sys.argv) == 4 and sys.argv[3] != "--check"):
        sys.exit(__doc__)
    def_path, toml_path = sys.argv[1:3]
    wanted = table(feed_points(*read_def(def_path)))
    text = open(toml_path).read()
    match = re.search(re.escape(BEGIN) + r".*?" + re.escape(END), text, re.S)
    if len(sys.argv) == 4:
        if not match:
            sys.exit(f"feed_points: FAIL, no feed point table in {toml_path}")
        if match.group(0) != wanted:
            sys.exit(f"feed_points: FAIL, the table in {toml_path} differs from {def_path}")
        print(f"feed_points: PASS, {wanted.count(chr(10) + '  [')} points match {def_path}")
        return
    text = text.replace(match.group(0), wanted) if match else text.rstrip("\n") + "\n\n" + wanted + "\n"
    open(toml_path, "w").write(text)
    print(f"feed_points: wrote {wanted.count(chr(10) + '  [')} points into {toml_path}")


if __name__ == "__main__":
    main()
