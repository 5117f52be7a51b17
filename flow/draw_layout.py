#!/usr/bin/env python3
import argparse
import re
import struct
import sys
import zlib

sys.path.insert(0, __file__.rsplit("/", 2)[0] + "/scripts")
from check_floorplan import Def, footprint, lef_sizes  # noqa: E402

COLOURS = {"cell": (150, 150, 150), "flop": (60, 110, 200), "macro": (230, 160, 40),
           "block": (120, 190, 120), "pin": (200, 30, 30), "edge": (0, 0, 0)}


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=640)
    args = parser.parse_args()

    design = Def(args.def_file)
    sizes = lef_sizes(args.lef)
    x0, y0, x1, y1 = design.die
    scale = args.width / (x1 - x0)
    width, height = args.width, int((y1 - y0) * scale) + 1
    pixels = bytearray([255] * width * height * 3)

    def fill(box, colour, outline=False):
        left = max(0, int((box[0] - x0) * scale))
        right = min(width - 1, int((box[2] - x0) * scale))
        top = max(0, int((y1 - box[3]) * scale))
        bottom = min(height - 1, int((y1 - box[1]) * scale))
        for y in range(top, bottom + 1):
            for x in range(left, right + 1):
                if outline and top < y < bottom and left < x < right:
                    continue
                at = (y * width + x) * 3
                pixels[at:at + 3] = bytes(colour)

    # Cells first, then macros and blocks over them with their outlines.
    for entry in design.components.values():
        master = entry["master"]
        if not entry["placed"] or master not in sizes or re.match(r"(TAPCELL|FILLER|DECAP)", master):
            continue
        if master.startswith(("fake", "vqc_")):
            continue
        fill(footprint(entry, sizes), COLOURS["flop" if master.startswith(("SDF", "DFF")) else "cell"])
    for entry in design.components.values():
        master = entry["master"]
        if entry["placed"] and master.startswith(("fake", "vqc_")):
            box = footprint(entry, sizes)
            fill(box, COLOURS["block" if master.startswith("vqc_") else "macro"])
            fill(box, COLOURS["edge"], outline=True)
    for pin in design.pins.values():
        if pin["x"] is not None:
            fill((pin["x"] - 0.6, pin["y"] - 0.6, pin["x"] + 0.6, pin["y"] + 0.6), COLOURS["pin"])
    fill(design.die, COLOURS["edge"], outline=True)
    write_png(args.png, width, height, pixels)


if __name__ == "__main__":
    main()
