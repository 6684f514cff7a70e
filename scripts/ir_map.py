#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# ir_map.py    Static IR drop map of one supply net
# ----------------------------------------------------------------------------

import argparse
import csv
import struct
import sys
import zlib


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9))
                     + chunk(b"IEND", b""))


# Blue through green and yellow to red
def color(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    stops = [(0.0, (30, 60, 200)), (0.33, (40, 180, 90)), (0.66, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (low, low_color), (high, high_color) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * t) for a, b in zip(low_color, high_color))
    return stops[-1][1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltage_csv", help="voltage file of the sign-off ir check")
    parser.add_argument("--supply", type=float, required=True, help="supply of the corner in volts")
    parser.add_argument("--ground", action="store_true", help="the net is a ground, drop is the rise")
    parser.add_argument("--limit", type=float, required=True, help="drop limit in percent")
    parser.add_argument("--bin", type=float, default=2.0, help="map bin in um")
    parser.add_argument("--image", required=True)
    args = parser.parse_args()

    try:
        with open(args.voltage_csv) as stream:
            rows = list(csv.DictReader(stream))
    except OSError as error:
        print("ir map: %s" % error)
        return 1
    points = []
    for row in rows:
        try:
            x = float(row["X location"])
            y = float(row["Y location"])
            volts = float(row["Voltage"])
        except (KeyError, ValueError):
            print("ir map: unparsed row %s" % row)
            return 1
        drop = volts if args.ground else args.supply - volts
        points.append((x, y, 100.0 * drop / args.supply))
    if not points:
        print("ir map: no rows in %s" % args.voltage_csv)
        return 1

    width_um = max(x for x, _, _ in points)
    height_um = max(y for _, y, _ in points)
    columns = int(width_um / args.bin) + 1
    lines = int(height_um / args.bin) + 1
    grid = [[None] * columns for _ in range(lines)]
    for x, y, share in points:
        column, line = int(x / args.bin), int(y / args.bin)
        if grid[line][column] is None or share > grid[line][column]:
            grid[line][column] = share

    # North at the top; the scale runs to the limit
    pixels = [[(245, 245, 245) if value is None else color(value / args.limit) for value in row]
              for row in reversed(grid)]
    scale = 3
    pixels = [[pixel for pixel in row for _ in range(scale)] for row in pixels for _ in range(scale)]
    write_png(args.image, columns * scale, lines * scale, pixels)

    worst = max(points, key=lambda point: point[2])
    verdict = "PASS" if worst[2] <= args.limit else "FAIL"
    print("%s ir map: worst %.3f%% at (%.1f, %.1f) um over %d instances, limit %.2f%%"
          % (verdict, worst[2], worst[0], worst[1], len(points), args.limit))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
