#!/usr/bin/env python3
"""Picture of the top with its hop registers: python3 scripts/hop_picture.py CSV PNG

The CSV comes from scripts/hop_diagnosis.tcl. Banks and the sensor are grey
outlines, registers that launch into a bank are orange and registers that
capture a bank output are blue.
"""

import csv
import struct
import sys
import zlib

SCALE = 3  # pixels per um
COLOURS = {"macro": (90, 90, 90), "launching": (255, 140, 0), "capturing": (40, 120, 255)}


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    rows = list(csv.DictReader(open(sys.argv[1])))
    die = next(row for row in rows if row["kind"] == "die")
    x_min, y_min = float(die["x0"]), float(die["y0"])
    width = int((float(die["x1"]) - x_min) * SCALE) + 1
    height = int((float(die["y1"]) - y_min) * SCALE) + 1
    pixels = bytearray(b"\x14" * (width * height * 3))

    def put(x, y, colour):
        if 0 <= x < width and 0 <= y < height:
            index = ((height - 1 - y) * width + x) * 3
            pixels[index:index + 3] = bytes(colour)

    counts = {}
    for row in rows:
        if row["kind"] == "die":
            continue
        x0 = int((float(row["x0"]) - x_min) * SCALE)
        x1 = int((float(row["x1"]) - x_min) * SCALE)
        y0 = int((float(row["y0"]) - y_min) * SCALE)
        y1 = int((float(row["y1"]) - y_min) * SCALE)
        colour = COLOURS[row["kind"]]
        counts[row["kind"]] = counts.get(row["kind"], 0) + 1
        if row["kind"] == "macro":
            for x in range(x0, x1 + 1):
                put(x, y0, colour)
                put(x, y1, colour)
            for y in range(y0, y1 + 1):
                put(x0, y, colour)
                put(x1, y, colour)
        else:
            for x in range(x0, max(x1, x0 + 2) + 1):
                for y in range(y0, max(y1, y0 + 2) + 1):
                    put(x, y, colour)
    write_png(sys.argv[2], width, height, pixels)
    print(f"hop_picture: {counts.get('launching', 0)} launching and {counts.get('capturing', 0)} capturing registers drawn "
          f"in {sys.argv[2]} ({width} x {height} pixels)")


if __name__ == "__main__":
    main()
