#!/usr/bin/env python3
"""Draw the cells of a window of two routed DEFs as a PNG: cells of the first
in grey, cells that only the second has in red (flops in blue), and cells
that only the first has as orange outlines. Fill and taps are left out."""

import argparse
import fnmatch
import re

from ir_map import png


def sizes(lefs):
    result = {}
    for path in lefs:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    result[macro] = (float(words[1]), float(words[3]))
    return result


def components(path):
    with open(path) as source:
        text = source.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    cells = {}
    for match in re.finditer(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", text[start:end]):
        name, master, x, y, orient = match.groups()
        cells[name] = (master, int(x) / units, int(y) / units)
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--area", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--flops", default="")
    parser.add_argument("--pixel", type=float, default=0.1, help="um per pixel")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    size = sizes(arguments.lef)
    before, after = components(arguments.before), components(arguments.after)
    x0, y0, x1, y1 = arguments.area
    width = int((x1 - x0) / arguments.pixel)
    height = int((y1 - y0) / arguments.pixel)
    rows = [[255] * (3 * width) for _ in range(height)]

    def box(master, x, y):
        if master not in size:
            return None
        w, h = size[master]
        left, right = int((x - x0) / arguments.pixel), int((x + w - x0) / arguments.pixel)
        bottom, top = int((y - y0) / arguments.pixel), int((y + h - y0) / arguments.pixel)
        if right < 0 or left >= width or top < 0 or bottom >= height:
            return None
        return max(left, 0), min(right, width - 1), max(bottom, 0), min(top, height - 1)

    def fill(area, rgb, outline=False):
        left, right, bottom, top = area
        for row in range(bottom, top + 1):
            line = rows[height - 1 - row]
            for column in range(left, right + 1):
                if outline and bottom < row < top and left < column < right:
                    continue
                line[3 * column:3 * column + 3] = rgb

    skipped = ("FILLER", "TAPCELL", "DECAP")
    counts = {"kept": 0, "added": 0, "flops": 0, "removed": 0}
    for name, (master, x, y) in after.items():
        if master.startswith(skipped):
            continue
        area = box(master, x, y)
        if area is None:
            continue
        if name in before:
            fill(area, (150, 150, 150))
            counts["kept"] += 1
        elif arguments.flops and fnmatch.fnmatchcase(name, arguments.flops):
            fill(area, (30, 60, 220))
            counts["flops"] += 1
        else:
            fill(area, (220, 30, 30))
            counts["added"] += 1
    for name, (master, x, y) in before.items():
        if name in after or master.startswith(skipped):
            continue
        area = box(master, x, y)
        if area is not None:
            fill(area, (240, 150, 20), outline=True)
            counts["removed"] += 1
    png(arguments.out, width, height, rows)
    print("eco picture: " + ", ".join(f"{count} {kind}" for kind, count in counts.items()) + f" in the window, {arguments.out}")


if __name__ == "__main__":
    main()
