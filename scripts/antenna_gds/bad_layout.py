# Three inverters whose inputs carry a long Metal2 wire, run by KLayout
# (klayout -b -r bad_layout.py -rd stdcells=GDS -rd out=GDS -rd def_out=DEF).
# bare has no diode, joined has a diode on its Metal1 pin, and late has a diode
# that only Metal3 joins, so that its Metal2 wire is unprotected when etched.
import pya

# layers (GDS layer, datatype)
METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)
VIA2 = (29, 0)
METAL3 = (30, 0)

WIRE_LENGTH = 400.0
STRUCTURE_PITCH = 20.0

layout = pya.Layout()
layout.read(stdcells)
inverter = layout.cell("sg13g2_inv_1")
diode = layout.cell("sg13g2_antennanp")
if inverter is None or diode is None:
    raise SystemExit("bad_layout: sg13g2_inv_1 or sg13g2_antennanp missing from " + stdcells)
top = layout.create_cell("fcc")
layers = {spec: layout.layer(*spec) for spec in (METAL1, VIA1, METAL2, VIA2, METAL3)}
scale = 1.0 / layout.dbu


def place(cell, x):
    top.insert(pya.CellInstArray(cell.cell_index(), pya.Trans(int(round(x * scale)), 0)))


def shape(spec, x1, y1, x2, y2):
    top.shapes(layers[spec]).insert(pya.DBox(x1, y1, x2, y2))


components = []
for index, name in enumerate(["bare", "joined", "late"]):
    x = index * STRUCTURE_PITCH
    place(inverter, x)
    components.append((name + "_inverter", "sg13g2_inv_1", x))

    # input wire: via on pin A, then Metal2 down from the cell
    shape(VIA1, x + 0.37, 1.59, x + 0.56, 1.78)
    shape(METAL2, x + 0.30, -WIRE_LENGTH, x + 0.60, 1.85)

    if name == "joined":
        place(diode, x - 1.44)
        components.append((name + "_diode", "sg13g2_antennanp", x - 1.44))
        shape(METAL1, x - 1.06, 1.55, x + 0.50, 1.80)
    elif name == "late":
        place(diode, x - 1.44)
        components.append((name + "_diode", "sg13g2_antennanp", x - 1.44))
        shape(VIA1, x - 0.94, 2.20, x - 0.75, 2.39)
        shape(METAL2, x - 1.00, 2.15, x - 0.70, 2.45)
        shape(VIA2, x - 0.94, 2.20, x - 0.75, 2.39)
        shape(VIA2, x + 0.36, 1.60, x + 0.55, 1.79)
        shape(METAL3, x - 1.00, 1.55, x + 0.60, 2.45)

options = pya.SaveLayoutOptions()
options.select_cell(top.cell_index())
layout.write(out, options)

# placement of the same cells, for naming the instances of a marker
with open(def_out, "w") as handle:
    handle.write("VERSION 5.8 ;\nDESIGN fcc ;\nUNITS DISTANCE MICRONS 1000 ;\n")
    handle.write("COMPONENTS %d ;\n" % len(components))
    for name, master, x in components:
        handle.write("    - %s %s + PLACED ( %d 0 ) N ;\n" % (name, master, round(x * 1000)))
    handle.write("END COMPONENTS\nEND DESIGN\n")
print("bad_layout: %d cells in %s" % (len(components), out))
