#!/usr/bin/env python3
"""Picture of the clock tree over the placement.

Reads the CSV of scripts/tree_dump.tcl and writes a PNG: placed cells in light
grey, SRAMs outlined, each tree cell and clock gate joined to its driver by a
grey line and drawn as a dot (a square for a gate) coloured by the clock
arrival at its input at the slow corner, blue for the earliest and red for the
latest, with a scale bar at the bottom.
"""
import sys

from layout_picture import write_png

WIDTH = 1400
BAR = 40


def colour(value, low, high):
    t = 0.0 if high <= low else min(1.0, max(0.0, (value - low) / (high - low)))
    # blue, cyan, green, yellow, red
    stops = [(0, 0, 255), (0, 200, 255), (0, 190, 0), (255, 210, 0), (230, 0, 0)]
    position = t * (len(stops) - 1)
    index = min(int(position), len(stops) - 2)
    fraction = position - index
    return tuple(int(stops[index][k] + (stops[index + 1][k] - stops[index][k]) * fraction) for k in range(3))


def main():
    csv_path, png_path = sys.argv[1], sys.argv[2]
    records = [line.strip().split(",") for line in open(csv_path) if line.strip()]
    if not records or records[0][0] != "die":
        sys.exit("tree_picture: no die line in " + csv_path)
    die = [int(value) for value in records[0][1:5]]
    scale = WIDTH / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 1
    total = height + BAR
    pixels = bytearray([255] * (WIDTH * total * 3))

    def put(x, y, rgb):
        if 0 <= x < WIDTH and 0 <= y < total:
            offset = (y * WIDTH + x) * 3
            pixels[offset:offset + 3] = bytes(rgb)

    def point(x, y):
        return int((x - die[0]) * scale), int((die[3] - y) * scale)

    def line(a, b, rgb):
        (x0, y0), (x1, y1) = a, b
        steps = max(abs(x1 - x0), abs(y1 - y0), 1)
        for i in range(steps + 1):
            put(x0 + (x1 - x0) * i // steps, y0 + (y1 - y0) * i // steps, rgb)

    def square(centre, half, rgb):
        for dy in range(-half, half + 1):
            for dx in range(-half, half + 1):
                put(centre[0] + dx, centre[1] + dy, rgb)

    tree = []
    for kind, *values in records[1:]:
        if kind == "cell":
            put(*point(int(values[0]), int(values[1])), (215, 215, 215))
        elif kind == "macro":
            x0, y0 = point(int(values[0]), int(values[3]))
            x1, y1 = point(int(values[2]), int(values[1]))
            line((x0, y0), (x1, y0), (90, 90, 90))
            line((x0, y1), (x1, y1), (90, 90, 90))
            line((x0, y0), (x0, y1), (90, 90, 90))
            line((x1, y0), (x1, y1), (90, 90, 90))
        elif kind in ("tree", "gate"):
            tree.append((kind, int(values[0]), int(values[1]), float(values[2]), int(values[3]), int(values[4])))
        else:
            sys.exit("tree_picture: unknown record " + kind)
    if not tree:
        sys.exit("tree_picture: no tree cells in " + csv_path)
    times = sorted(record[3] for record in tree)
    low, high = times[0], times[-1]
    for kind, x, y, time, px, py in tree:
        line(point(px, py), point(x, y), (150, 150, 150))
    for kind, x, y, time, px, py in sorted(tree, key=lambda record: record[3]):
        square(point(x, y), 3 if kind == "gate" else 1, colour(time, low, high))
    for x in range(WIDTH):
        for y in range(height + 10, height + 30):
            put(x, y, colour(low + (high - low) * x / (WIDTH - 1), low, high))
    write_png(png_path, WIDTH, total, pixels)
    print("tree_picture: %d cells, arrival %.3f ns (blue) to %.3f ns (red) at slow" % (len(tree), low, high))


if __name__ == "__main__":
    main()
