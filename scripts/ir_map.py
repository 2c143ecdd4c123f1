#!/usr/bin/env python3
"""Static drop map of one supply net from the sign-off's voltage table."""

import argparse
import csv
import struct
import sys
import zlib


def colour(fraction):
    # Blue at no drop through green and yellow to red at the scale's top
    stops = [(0.0, (20, 40, 160)), (0.33, (20, 170, 80)), (0.66, (240, 220, 30)), (1.0, (210, 30, 30))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            mix = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * mix) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    chunks = [
        (b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)),
        (b"IDAT", zlib.compress(raw, 9)),
        (b"IEND", b""),
    ]
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        for kind, data in chunks:
            out.write(struct.pack(">I", len(data)) + kind + data)
            out.write(struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltages", help="NET.voltage.csv from the sign-off's ir folder")
    parser.add_argument("picture", help="PNG to write")
    parser.add_argument("--nominal", type=float, required=True, help="net voltage without drop, in V (0 for ground)")
    parser.add_argument("--scale-mv", type=float, required=True, help="drop shown in red, in mV")
    parser.add_argument("--width", type=float, required=True, help="die width in um")
    parser.add_argument("--height", type=float, required=True, help="die height in um")
    parser.add_argument("--pixel-um", type=float, default=0.5, help="pixel size in um")
    parser.add_argument("--block-um", type=float, default=0.0,
                        help="paint each pin as a square of this size, for nets whose loads are hardened blocks")
    args = parser.parse_args()

    # Read the pins' voltages
    columns = int(args.width / args.pixel_um) + 1
    lines = int(args.height / args.pixel_um) + 1
    worst = [[None] * columns for _ in range(lines)]
    count = 0
    highest = 0.0
    with open(args.voltages, newline="") as table:
        reader = csv.DictReader(table)
        needed = {"X location", "Y location", "Voltage"}
        if reader.fieldnames is None or not needed <= set(reader.fieldnames):
            sys.exit(f"ir map: {args.voltages} lacks the columns {sorted(needed)}")
        for row in reader:
            try:
                x = float(row["X location"])
                y = float(row["Y location"])
                drop = abs(float(row["Voltage"]) - args.nominal) * 1000.0
            except ValueError:
                sys.exit(f"ir map: unreadable line {reader.line_num} in {args.voltages}")
            column = int(x / args.pixel_um)
            line = lines - 1 - int(y / args.pixel_um)
            if not (0 <= column < columns and 0 <= line < lines):
                sys.exit(f"ir map: pin at ({x}, {y}) lies outside the {args.width} x {args.height} um die")
            half = int(args.block_um / args.pixel_um / 2)
            for paint_line in range(max(0, line - half), min(lines, line + half + 1)):
                for paint_column in range(max(0, column - half), min(columns, column + half + 1)):
                    if worst[paint_line][paint_column] is None or drop > worst[paint_line][paint_column]:
                        worst[paint_line][paint_column] = drop
            highest = max(highest, drop)
            count += 1
    if count == 0:
        sys.exit(f"ir map: {args.voltages} has no pin")

    # Paint the map, empty places in dark grey
    rows = []
    for line in worst:
        pixels = []
        for drop in line:
            pixels.extend((40, 40, 40) if drop is None else colour(drop / args.scale_mv))
        rows.append(pixels)
    write_png(args.picture, columns, lines, rows)
    print(f"ir map: {count} pins, worst drop {highest:.2f} mV, red at {args.scale_mv:.2f} mV, wrote {args.picture}")


if __name__ == "__main__":
    main()
