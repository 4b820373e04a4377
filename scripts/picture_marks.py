#!/usr/bin/env python3
"""Draw commands that ring the spare groups of a DEF on its picture."""

import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: picture_marks.py DEF WIDTH HEIGHT")
    path, width, height = sys.argv[1], int(sys.argv[2]), int(sys.argv[3])
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    scale_x = width / (die[2] - die[0])
    scale_y = height / (die[3] - die[1])

    # Groups, and the spares whose output drives a net
    groups = {}
    for name, x, y in re.findall(r"- (spare_g\d+)_tie \S+ \+ \w+ \( (\d+) (\d+) \)", text):
        groups[name] = (int(x), int(y))
    used = set(re.findall(r"\( (spare_g\d+)_\w+ Y \)", text))
    commands = []
    for name, (x, y) in sorted(groups.items()):
        px = (x - die[0] + 2.7 * units) * scale_x
        py = height - (y - die[1]) * scale_y
        colour = "yellow" if name in used else "white"
        commands.append(f"-stroke {colour} -strokewidth 2 -fill none -draw \"circle {px:.0f},{py:.0f} {px + 9:.0f},{py:.0f}\"")
    print(" ".join(commands))
    print(f"picture_marks: {len(groups)} spare groups ringed, {len(used)} in use", file=sys.stderr)


if __name__ == "__main__":
    main()
