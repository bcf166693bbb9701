#!/usr/bin/env python3
"""Draw a static IR-drop map from sign-off's per-pin voltages as a PNG."""

import argparse
import csv
import struct
import zlib


def png(path, width, height, rows):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


# blue at no drop, through green and yellow, to red at the scale's top
def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    stops = [(0.0, (20, 40, 160)), (0.35, (30, 170, 90)), (0.7, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(round(a + t * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("voltages", help="sign-off's NET.voltage.csv")
    parser.add_argument("output", help="PNG to write")
    parser.add_argument("--supply", type=float, required=True, help="nominal supply in V")
    parser.add_argument("--ground", action="store_true", help="the net is a ground, so drop is the voltage itself")
    parser.add_argument("--scale", type=float, required=True, help="drop in percent at the top of the colour scale")
    parser.add_argument("--bin", type=float, default=2.0, help="pixel size in um")
    args = parser.parse_args()

    worst = {}
    with open(args.voltages, newline="") as stream:
        reader = csv.DictReader(stream)
        for row in reader:
            x, y, volts = float(row["X location"]), float(row["Y location"]), float(row["Voltage"])
            drop = volts if args.ground else args.supply - volts
            key = (int(x / args.bin), int(y / args.bin))
            worst[key] = max(worst.get(key, drop), drop)
    if not worst:
        raise SystemExit(f"ir_map: no voltages in {args.voltages}")

    width = max(key[0] for key in worst) + 1
    height = max(key[1] for key in worst) + 1
    rows = []
    for row in range(height - 1, -1, -1):
        line = []
        for column in range(width):
            drop = worst.get((column, row))
            line.extend((255, 255, 255) if drop is None else colour(100.0 * drop / args.supply / args.scale))
        rows.append(line)
    png(args.output, width, height, rows)
    peak = max(worst.values())
    print(f"ir_map: {args.output}, {width} x {height} pixels of {args.bin} um, worst drop {100.0 * peak / args.supply:.2f}%")


if __name__ == "__main__":
    main()
