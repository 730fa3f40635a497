#!/usr/bin/env python3
"""Picture of a static IR run: the worst drop at the cell pins in each bin
of the die, from white (no drop) through yellow to red at the limit, and
black above it. Bins without a pin stay grey."""

import argparse
import csv
import struct
import sys
import zlib


def colour(fraction):
    if fraction > 1.0:
        return (0, 0, 0)
    if fraction < 0.5:
        return (255, 255, int(255 * (1.0 - 2.0 * fraction)))
    return (255, int(255 * (2.0 - 2.0 * fraction)), 0)


def write_png(path, width, height, rows):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in rows)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("voltages", help="pin voltages of the run, CSV with X location, Y location and Voltage")
    parser.add_argument("--net", choices=["VDD", "VSS"], required=True)
    parser.add_argument("--supply", type=float, required=True, help="supply in V")
    parser.add_argument("--limit", type=float, required=True, help="limit in percent of the supply")
    parser.add_argument("--width", type=float, required=True, help="die width in um")
    parser.add_argument("--height", type=float, required=True, help="die height in um")
    parser.add_argument("--bin", type=float, default=1.0, help="bin size in um")
    parser.add_argument("--scale", type=int, default=3, help="pixels per bin")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    columns = int(args.width / args.bin) + 1
    rows = int(args.height / args.bin) + 1
    worst = [[None] * columns for _ in range(rows)]
    pins = 0
    try:
        with open(args.voltages, newline="") as stream:
            for record in csv.DictReader(stream):
                x = float(record["X location"])
                y = float(record["Y location"])
                voltage = float(record["Voltage"])
                drop = args.supply - voltage if args.net == "VDD" else voltage
                column = min(columns - 1, max(0, int(x / args.bin)))
                row = min(rows - 1, max(0, int(y / args.bin)))
                if worst[row][column] is None or drop > worst[row][column]:
                    worst[row][column] = drop
                pins += 1
    except (OSError, KeyError, ValueError) as error:
        print(f"ir map: ERROR cannot read {args.voltages}: {error}")
        return 2
    if pins == 0:
        print(f"ir map: ERROR no pin voltage in {args.voltages}")
        return 2

    limit = args.supply * args.limit / 100.0
    picture = []
    for row in reversed(range(rows)):
        line = []
        for column in range(columns):
            drop = worst[row][column]
            pixel = (160, 160, 160) if drop is None else colour(drop / limit)
            line.extend([pixel] * args.scale)
        picture.extend([line] * args.scale)
    write_png(args.output, columns * args.scale, rows * args.scale, picture)
    peak = max(drop for line in worst for drop in line if drop is not None)
    print(f"ir map: {args.net} {pins} pins, worst {1000 * peak:.2f} mV ({100 * peak / args.supply:.3f}%), "
          f"red at the {args.limit}% limit, written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
