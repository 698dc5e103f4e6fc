#!/usr/bin/env python3
"""Static drop map"""
import argparse
import csv
import struct
import sys
import zlib


def read_drops(path, supply):
    points = []
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            voltage = float(row["Voltage"])
            drop = supply - voltage if supply > 0 else voltage
            points.append((float(row["X location"]), float(row["Y location"]), drop))
    if not points:
        raise SystemExit(f"drop_map: {path} holds no pins")
    return points


def colour(fraction):
    # Blue through green and yellow to red
    stops = [(0.0, (20, 40, 160)), (0.33, (40, 170, 80)), (0.66, (240, 220, 40)), (1.0, (220, 30, 30))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltage_csv")
    parser.add_argument("png")
    parser.add_argument("--supply", type=float, default=0.0, help="rail voltage, 0 for a ground net")
    parser.add_argument("--die", type=float, default=282.0, help="die edge in um")
    parser.add_argument("--bin", type=float, default=1.0, help="pixel size in um")
    parser.add_argument("--scale-mv", type=float, default=7.0, help="drop shown in red, in mV")
    args = parser.parse_args()

    # Bin the worst drop of each pixel
    print(f"reading {args.voltage_csv}")
    points = read_drops(args.voltage_csv, args.supply)
    size = int(args.die / args.bin) + 1
    worst = [[None] * size for _ in range(size)]
    for x, y, drop in points:
        column = min(int(x / args.bin), size - 1)
        row = min(int(y / args.bin), size - 1)
        if worst[row][column] is None or drop > worst[row][column]:
            worst[row][column] = drop

    # Draw north up, empty pixels white
    pixels = []
    for row in reversed(range(size)):
        line = []
        for column in range(size):
            drop = worst[row][column]
            line.append((255, 255, 255) if drop is None else colour(drop * 1000.0 / args.scale_mv))
        pixels.append(line)
    write_png(args.png, size, size, pixels)
    peak = max(point[2] for point in points)
    print(f"wrote {args.png}: {len(points)} pins, worst {peak * 1000.0:.2f} mV, red at {args.scale_mv} mV")


if __name__ == "__main__":
    sys.exit(main())
