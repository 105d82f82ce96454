#!/usr/bin/env python3
import argparse
import json
import struct
import sys
import zlib

# UNIT COLOURS, first matching name prefix wins
UNITS = [
    ("receivers", ("g_link", ".receiver"), (230, 85, 13)),
    ("decoders", ("g_link", ".decoder"), (49, 130, 189)),
    ("transmitters", ("g_link", ".transmitter"), (49, 163, 84)),
    ("fabric core", ("core.", ""), (117, 107, 177)),
    ("management", ("management.", ""), (222, 45, 38)),
    ("clocks and other", ("", ""), (120, 120, 120)),
]


def unit_of(name):
    for index, (_, (prefix, part), _) in enumerate(UNITS):
        if name.startswith(prefix) and part in name:
            return index
    return len(UNITS) - 1


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draw a placement dump as a PNG, one colour per unit.")
    parser.add_argument("dump")
    parser.add_argument("png")
    parser.add_argument("--scale", type=int, default=4)
    args = parser.parse_args()

    try:
        dump = json.load(open(args.dump))
        width, height, cells = dump["width"], dump["height"], dump["cells"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"cannot read placement dump {args.dump}: {error}")
    if not cells:
        sys.exit("placement dump holds no cells")

    # majority unit per tile
    votes = {}
    for name, kind, x, y in cells:
        tile = votes.setdefault((x, y), [0] * len(UNITS))
        tile[unit_of(name)] += 1
    counts = [0] * len(UNITS)
    for name, _, _, _ in cells:
        counts[unit_of(name)] += 1

    scale = args.scale
    pixels = [[255] * (3 * width * scale) for _ in range(height * scale)]
    for (x, y), tile in votes.items():
        colour = UNITS[max(range(len(UNITS)), key=lambda index: tile[index])][2]
        for row in range(y * scale, y * scale + scale - 1):
            for column in range(x * scale, x * scale + scale - 1):
                pixels[row][3 * column:3 * column + 3] = colour
    write_png(args.png, width * scale, height * scale, pixels)

    for (label, _, colour), count in zip(UNITS, counts):
        print(f"{label:18s} rgb{colour}  {count} cells")


if __name__ == "__main__":
    main()
