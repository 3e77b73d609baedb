#!/usr/bin/env python3
import struct
import sys
import zlib

UNIT_COLOURS = {
    "u_density_ingest": (214, 39, 40),
    "u_column_accumulator": (255, 127, 14),
    "u_field_combiner": (44, 160, 44),
    "u_shot_interpolator": (31, 119, 180),
    "u_register_file": (148, 103, 189),
    "u_deflection_pipe": (23, 190, 207),
}
OTHER = (127, 127, 127)
MACRO = (200, 200, 200)
MACRO_EDGE = (60, 60, 60)
WIDTH = 1000


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    csv_path, png_path = sys.argv[1], sys.argv[2]
    records = [line.strip().split(",") for line in open(csv_path) if line.strip()]
    die = [int(value) for value in records[0][1:5]]
    scale = WIDTH / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 1
    pixels = bytearray([255] * (WIDTH * height * 3))

    def fill(box, colour, edge=None):
        x0 = int((box[0] - die[0]) * scale)
        x1 = max(x0 + 1, int((box[2] - die[0]) * scale))
        y0 = int((die[3] - box[3]) * scale)
        y1 = max(y0 + 1, int((die[3] - box[1]) * scale))
        for y in range(max(0, y0), min(height, y1)):
            for x in range(max(0, x0), min(WIDTH, x1)):
                on_edge = edge and (x in (x0, x1 - 1) or y in (y0, y1 - 1))
                offset = (y * WIDTH + x) * 3
                pixels[offset:offset + 3] = bytes(edge if on_edge else colour)

    for kind, *values in records[1:]:
        if kind == "macro":
            fill([int(value) for value in values[:4]], MACRO, MACRO_EDGE)
    for kind, *values in records[1:]:
        if kind == "cell":
            fill([int(value) for value in values[:4]], UNIT_COLOURS.get(values[4], OTHER))
    fill([die[0], die[1], die[2], die[1] + 1], MACRO_EDGE)
    fill([die[0], die[3] - 1, die[2], die[3]], MACRO_EDGE)
    fill([die[0], die[1], die[0] + 1, die[3]], MACRO_EDGE)
    fill([die[2] - 1, die[1], die[2], die[3]], MACRO_EDGE)
    write_png(png_path, WIDTH, height, pixels)


if __name__ == "__main__":
    main()
