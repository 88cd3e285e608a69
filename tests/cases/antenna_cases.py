# Small layouts for the antenna check's own test (klayout -b -r tests/cases/antenna_cases.py -rd out=DIR).
# One NMOS gate of 0.2 um2 is joined by a contact on its poly to a Metal1 wire. The wire's area sets the
# ratio: 80 um2 gives 400 (over), 42 um2 gives 210 (within the 220 that may stand). The protected case is
# the first with a 1 um2 diffusion contacted to the same wire.
import os
import pya

LAYERS = {"activ": (1, 0), "gatpoly": (5, 0), "cont": (6, 0), "metal1": (8, 0)}


def write(path, wire_length, diode):
    layout = pya.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_case")
    index = {name: layout.layer(*number) for name, number in LAYERS.items()}

    def box(layer, left, bottom, right, top_edge):
        top.shapes(index[layer]).insert(pya.DBox(left, bottom, right, top_edge))

    # Transistor and its poly pad
    box("activ", 0.0, 0.0, 2.0, 1.0)
    box("gatpoly", 0.9, -0.3, 1.1, 1.8)
    box("gatpoly", 0.75, 1.8, 1.25, 2.3)
    box("cont", 0.92, 1.97, 1.08, 2.13)

    # Metal1 wire of 0.5 um width from the pad
    box("metal1", 0.75, 1.8, 0.75 + wire_length, 2.3)

    if diode:
        box("activ", 10.0, 1.55, 11.0, 2.55)
        box("cont", 10.42, 1.97, 10.58, 2.13)
    layout.write(path)


os.makedirs(out, exist_ok=True)  # noqa: F821, set by klayout -rd
write(os.path.join(out, "over.gds"), 160.0, False)  # noqa: F821
write(os.path.join(out, "standing.gds"), 84.0, False)  # noqa: F821
write(os.path.join(out, "protected.gds"), 160.0, True)  # noqa: F821
