#!/usr/bin/env python3
import argparse
import csv
import os
import sys

HEADER = ["edge", "order", "port", "direction", "use", "layer", "x_um", "y_um", "width_um", "height_um"]
EDGES = ["south", "east", "north", "west", "core"]


class Unparsed(Exception):
    pass


def read_lef(path):
    with open(path) as lef:
        lines = [line.split("#")[0].split() for line in lef]
    units = None
    size = None
    macros = []
    pins = {}
    index = 0

    def statement(words, length, number):
        if len(words) != length or words[-1] != ";":
            raise Unparsed(f"line {number}: {' '.join(words)}")

    while index < len(lines):
        words = lines[index]
        number = index + 1
        index += 1
        if not words:
            continue
        keyword = words[0]
        if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "FOREIGN", "CLASS", "SYMMETRY", "SITE"):
            continue
        if keyword == "UNITS":
            while index < len(lines) and lines[index][:2] != ["END", "UNITS"]:
                if lines[index][:2] == ["DATABASE", "MICRONS"]:
                    statement(lines[index], 4, index + 1)
                    units = int(lines[index][2])
                index += 1
            index += 1
        elif keyword == "MACRO":
            macros.append(words[1])
        elif keyword == "SIZE":
            statement(words, 5, number)
            size = (float(words[1]), float(words[3]))
        elif keyword == "ORIGIN":
            statement(words, 4, number)
            if float(words[1]) != 0 or float(words[2]) != 0:
                raise Unparsed(f"line {number}: an ORIGIN other than 0 0 is not handled")
        elif keyword == "OBS":
            while index < len(lines) and lines[index] != ["END"]:
                index += 1
            index += 1
        elif keyword == "PIN":
            name = words[1]
            pin = {"direction": None, "use": None, "shapes": []}
            layer = None
            while True:
                if index >= len(lines):
                    raise Unparsed(f"pin {name} has no END")
                words = lines[index]
                number = index + 1
                index += 1
                if not words or words == ["PORT"] or words == ["END"]:
                    layer = None
                    continue
                if words == ["END", name]:
                    break
                if words[0] == "DIRECTION":
                    statement(words, 3, number)
                    pin["direction"] = words[1].lower()
                elif words[0] == "USE":
                    statement(words, 3, number)
                    pin["use"] = words[1].lower()
                elif words[0] == "SHAPE" or words[0].startswith("ANTENNA"):
                    continue
                elif words[0] == "LAYER":
                    statement(words, 3, number)
                    layer = words[1]
                elif words[0] == "RECT" and layer:
                    statement(words, 6, number)
                    pin["shapes"].append((layer, tuple(float(value) for value in words[1:5])))
                else:
                    raise Unparsed(f"line {number}: {' '.join(words)}")
            if name in pins:
                raise Unparsed(f"pin {name} appears twice")
            pins[name] = pin
        elif keyword == "END":
            continue
        else:
            raise Unparsed(f"line {number}: {' '.join(words)}")
    if units is None or size is None or len(macros) != 1:
        raise Unparsed("no UNITS, SIZE or single MACRO")
    return units, size, pins


def read_pin_order(path):
    rows = []
    with open(path, newline="") as table:
        reader = csv.reader(table)
        header = next(reader, None)
        if header != HEADER:
            raise Unparsed(f"header {header}, expected {HEADER}")
        for number, fields in enumerate(reader, start=2):
            if len(fields) != len(HEADER):
                raise Unparsed(f"line {number}: {','.join(fields)}")
            row = dict(zip(HEADER, fields))
            try:
                row["order"] = int(row["order"])
                for key in ("x_um", "y_um", "width_um", "height_um"):
                    row[key] = float(row[key])
            except ValueError:
                raise Unparsed(f"line {number}: {','.join(fields)}")
            if row["edge"] not in EDGES:
                raise Unparsed(f"line {number}: edge {row['edge']}")
            row["line"] = number
            rows.append(row)
    if not rows:
        raise Unparsed("no pins")
    return rows


def edge_of(box, size, use):
    x1, y1, x2, y2 = box
    edges = []
    if x1 <= 0:
        edges.append("west")
    if x2 >= size[0]:
        edges.append("east")
    if y1 <= 0:
        edges.append("south")
    if y2 >= size[1]:
        edges.append("north")
    if not edges and use in ("power", "ground"):
        return "core"
    return edges[0] if len(edges) == 1 else "/".join(edges) or "none"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("pin_order")
    arguments = parser.parse_args()

    for path in (arguments.lef, arguments.pin_order):
        if not os.path.exists(path):
            print(f"CHECK_PIN_ORDER FAIL: {path} not found")
            return 1
    try:
        units, size, pins = read_lef(arguments.lef)
        rows = read_pin_order(arguments.pin_order)
    except (Unparsed, ValueError, IndexError) as error:
        print(f"CHECK_PIN_ORDER FAIL: cannot read the inputs, {error}")
        return 1

    faults = []
    tolerance = 1.0 / units

    def same(first, second):
        return all(abs(a - b) <= tolerance + 1e-9 for a, b in zip(first, second))

    def text(box):
        return "({:.3f}, {:.3f}) to ({:.3f}, {:.3f})".format(*box)

    # shapes by port
    listed = {}
    for row in rows:
        half_width = row["width_um"] / 2
        half_height = row["height_um"] / 2
        box = (row["x_um"] - half_width, row["y_um"] - half_height, row["x_um"] + half_width, row["y_um"] + half_height)
        listed.setdefault(row["port"], []).append((row["layer"], box, row))

    for name, pin in sorted(pins.items()):
        if name not in listed:
            faults.append(f"{name} is in the LEF but not in the pin order file")
            continue
        remaining = list(listed[name])
        unmatched = []
        for layer, box in pin["shapes"]:
            match = next((entry for entry in remaining if entry[0] == layer and same(entry[1], box)), None)
            if match:
                remaining.remove(match)
                row = match[2]
                edge = edge_of(box, size, pin["use"])
                if row["edge"] != edge:
                    faults.append(f"{name} is on the {edge} edge in the LEF, on the {row['edge']} edge in the pin order file")
                if row["direction"] != pin["direction"] or row["use"] != pin["use"]:
                    faults.append(f"{name} is {pin['direction']} {pin['use']} in the LEF, "
                                  f"{row['direction']} {row['use']} in the pin order file")
            else:
                unmatched.append((layer, box))
        for layer, box in unmatched:
            match = next((entry for entry in remaining if same(entry[1], box)), None)
            if match:
                faults.append(f"{name} at {text(box)} is on {layer} in the LEF, on {match[0]} in the pin order file")
            else:
                match = next((entry for entry in remaining if entry[0] == layer), None)
                if match:
                    faults.append(f"{name} on {layer} is at {text(box)} in the LEF, at {text(match[1])} in the pin order file")
                else:
                    faults.append(f"{name} on {layer} at {text(box)} is in the LEF but not in the pin order file")
            if match:
                remaining.remove(match)
        for layer, box, row in remaining:
            faults.append(f"{name} on {layer} at {text(box)} (line {row['line']}) is in the pin order file but not in the LEF")
    for name in sorted(set(listed) - set(pins)):
        faults.append(f"{name} is in the pin order file but not in the LEF")

    # order along each edge
    for edge in EDGES:
        edge_rows = [row for row in rows if row["edge"] == edge]
        orders = [row["order"] for row in edge_rows]
        if orders != list(range(1, len(edge_rows) + 1)):
            faults.append(f"the {edge} edge's order numbers are not 1 to {len(edge_rows)} in file order")
        key = "y_um" if edge in ("west", "east") else "x_um"
        positions = [row[key] for row in edge_rows]
        if positions != sorted(positions):
            faults.append(f"the {edge} edge's rows are not in increasing {key[0]}")

    for fault in faults:
        print(f"check_pin_order: FAIL, {fault}")
    shapes = sum(len(pin["shapes"]) for pin in pins.values())
    if faults:
        print(f"CHECK_PIN_ORDER FAIL: {len(faults)} faults between {arguments.lef} and {arguments.pin_order}")
        return 1
    print(f"CHECK_PIN_ORDER PASS: {len(pins)} ports, {shapes} shapes, same layer and position in "
          f"{arguments.lef} and {arguments.pin_order}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
