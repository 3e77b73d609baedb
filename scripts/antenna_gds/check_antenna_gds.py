#!/usr/bin/env python3
"""Reads the marker database of the antenna deck and names the instance of each marked gate.

usage: check_antenna_gds.py REPORT.lyrdb LAYOUT.def LEF...
"""
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

LAYER_STEPS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIA_STEPS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
METAL_TAGS = ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2"]
VIA_TAGS = ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2"]
RATIO_TAGS = {}
for step, tag in zip(LAYER_STEPS, METAL_TAGS):
    RATIO_TAGS["Ant.b_" + step] = tag
    RATIO_TAGS["Ant.e_" + step] = tag
for step, tag in zip(VIA_STEPS, VIA_TAGS):
    RATIO_TAGS["Ant.d_" + step] = tag
    RATIO_TAGS["Ant.f_" + step] = tag
REQUIRED_CATEGORIES = ["Ant.a", "Ant.c"] + ["Ant.b_" + step for step in LAYER_STEPS] + \
    ["Ant.d_" + step for step in VIA_STEPS]
SWAPPED_ORIENTATIONS = {"E", "W", "FE", "FW"}


def fail(message):
    print("ANTENNA_GDS FAIL: " + message)
    sys.exit(1)


def read_sizes(lef_names):
    sizes = {}
    for name in lef_names:
        macro = None
        with open(name) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
    return sizes


def read_components(def_name, sizes):
    components = []
    units = None
    inside = False
    with open(def_name) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["COMPONENTS"]:
                inside = True
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif inside and words[:1] == ["-"]:
                match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if not match:
                    continue
                master = words[2]
                if master not in sizes:
                    fail("no LEF size for %s (%s)" % (master, words[1]))
                width, height = sizes[master]
                if match.group(4) in SWAPPED_ORIENTATIONS:
                    width, height = height, width
                x = int(match.group(2)) / units
                y = int(match.group(3)) / units
                components.append((words[1], master, x, y, x + width, y + height))
    if units is None or not inside:
        fail("no units or components in " + def_name)
    return components


def owner(components, x, y):
    for name, master, x1, y1, x2, y2 in components:
        if x1 <= x <= x2 and y1 <= y <= y2:
            return name, master
    return "(no instance)", "-"


def main():
    if len(sys.argv) < 4:
        fail("usage: check_antenna_gds.py REPORT.lyrdb LAYOUT.def LEF...")
    report_name, def_name, lef_names = sys.argv[1], sys.argv[2], sys.argv[3:]
    try:
        root = ElementTree.parse(report_name).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail("the marker database could not be read: %s" % error)

    limits = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        match = re.search(r"(?:=|:) *([0-9]+(?:\.[0-9]+)?)\.?$", category.findtext("description") or "")
        limits[name] = float(match.group(1)) if match else None
    missing = [name for name in REQUIRED_CATEGORIES if name not in limits]
    if missing:
        fail("the deck did not run to the end: no category " + ", ".join(missing))

    components = read_components(def_name, read_sizes(lef_names))
    marked = {}
    markers = 0
    marker_rows = []
    for item in root.iter("item"):
        category = item.findtext("category").strip("'")
        values = [value.text or "" for value in item.iter("value")]
        polygon = next((value for value in values if value.startswith("polygon:") or value.startswith("box:")), None)
        if polygon is None:
            fail("marker of %s without a shape" % category)
        points = [tuple(float(number) for number in pair.split(","))
                  for pair in re.findall(r"-?[0-9.]+,-?[0-9.]+", polygon)]
        if not points:
            fail("unreadable marker shape: " + polygon)
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        ratio = None
        tag = RATIO_TAGS.get(category)
        for value in values:
            match = re.match(r"\[#(\w+)\] float: (\S+)", value)
            if match and match.group(1) == tag:
                ratio = float(match.group(2))
        name, master = owner(components, x, y)
        marker_rows.append("%s,%s,%.3f,%.3f,%s\n" % (name, master, x, y, category))
        entry = marked.setdefault(name, {"master": master, "gates": set(), "worst": None})
        entry["gates"].add((round(x, 3), round(y, 3)))
        if ratio is not None and limits.get(category):
            excess = ratio / limits[category]
            if entry["worst"] is None or excess > entry["worst"][0]:
                entry["worst"] = (excess, ratio, category, limits[category])
        elif entry["worst"] is None:
            entry["worst"] = (0.0, None, category, limits.get(category))
        markers += 1

    # every marked gate, for the flow's repair rounds
    with open(os.path.join(os.path.dirname(report_name), "markers.csv"), "w") as handle:
        handle.write("instance,master,x,y,category\n")
        handle.writelines(marker_rows)

    for name in sorted(marked):
        entry = marked[name]
        excess, ratio, category, limit = entry["worst"]
        figure = "%.1f against %g" % (ratio, limit) if ratio is not None else "no ratio given"
        print("antenna_gds: %s (%s): %d gates marked, worst %s, %s" %
              (name.replace("\\", ""), entry["master"], len(entry["gates"]), category, figure))
    if markers:
        fail("%d markers on %d instances" % (markers, len(marked)))
    print("ANTENNA_GDS PASS: no marker in %d categories, %d instances placed" % (len(limits), len(components)))


if __name__ == "__main__":
    main()
