#!/usr/bin/env python3
"""Draw a placed database's cells, with chosen instance names in colour, as a PNG."""

import argparse
import fnmatch
import struct
import sys
import zlib

COLOURS = [(220, 40, 40), (240, 150, 20), (40, 110, 220), (30, 160, 70), (150, 60, 190), (0, 170, 170)]


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        png.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("csv")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=1400)
    parser.add_argument("--group", action="append", default=[],
                        help="instance name pattern, in colour order; pins match the same patterns")
    args = parser.parse_args()

    rows = [line.rstrip("\n").split(",") for line in open(args.csv)]
    if not rows or rows[0][0] != "die":
        sys.exit(f"FAIL {args.csv}: no die line first")
    die_x, die_y = float(rows[0][2]), float(rows[0][3])
    scale = args.width / die_x
    width, height = args.width, int(die_y * scale) + 1
    pixels = bytearray([255] * (width * height * 3))

    def fill(box, colour, grow=0):
        x0, y0, x1, y1 = (float(value) * scale for value in box)
        for y in range(max(0, int(y0) - grow), min(height, int(y1) + 1 + grow)):
            row = (height - 1 - y) * width
            for x in range(max(0, int(x0) - grow), min(width, int(x1) + 1 + grow)):
                pixels[(row + x) * 3:(row + x) * 3 + 3] = bytes(colour)

    counts = [0] * len(args.group)
    for kind, name, *box in rows[1:]:
        if kind == "macro":
            fill(box, (170, 170, 170))
    for kind, name, *box in rows[1:]:
        if kind == "cell":
            fill(box, (215, 215, 215))
    for kind, name, *box in rows[1:]:
        for index, pattern in enumerate(args.group):
            if kind in ("cell", "pin") and fnmatch.fnmatchcase(name, pattern):
                fill(box, COLOURS[index % len(COLOURS)], grow=1 if kind == "cell" else 3)
                counts[index] += 1
                break
    for pattern, count in zip(args.group, counts):
        print(f"{pattern}: {count} instances or pins, {COLOURS[args.group.index(pattern) % len(COLOURS)]}")
        if count == 0:
            sys.exit(f"FAIL pattern {pattern} matches nothing")
    write_png(args.png, width, height, pixels)


if __name__ == "__main__":
    main()
