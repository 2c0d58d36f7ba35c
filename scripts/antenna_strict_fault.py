"""Writes the strict antenna check's fault layout: one SRAM with Metal2 wires on three of
its address inputs, built at run time from the kit's GDS and LEF views.

  B_ADDR[1]  200 um of wire, no diode: must be flagged
  B_ADDR[0]  2 um of wire: must not be flagged
  B_ADDR[2]  200 um of wire with an sg13g2_antennanp joined by Metal2: must not be flagged

Usage: klayout -b -r antenna_strict_fault.py -rd output=OUTPUT.gds -rd pins=OUTPUT.pins
The .pins file lists each wire's pin, its expected verdict and its box in microns.
"""
import os
import re
import sys

import klayout.db as db

PDK = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
SRAM = "RM_IHPSG13_2P_256x32_c2_bm_bist"
DIODE = "sg13g2_antennanp"
METAL1, VIA1, METAL2 = (8, 0), (19, 0), (10, 0)
WIRE_WIDTH = 0.26
LONG = 200.0
SHORT = 2.0


def pin_box(lef_path, pin):
    """The pin's first Metal2 rectangle in the SRAM's LEF."""
    text = open(lef_path).read()
    block = re.search(r"PIN %s\n(.*?)END %s\n" % (re.escape(pin), re.escape(pin)), text, re.S)
    if not block:
        sys.exit("antenna_strict_fault: no pin %s in %s" % (pin, lef_path))
    rect = re.search(r"LAYER Metal2 ;\s*RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", block.group(1))
    if not rect:
        sys.exit("antenna_strict_fault: no Metal2 rectangle for %s" % pin)
    return [float(v) for v in rect.groups()]


def main(gds, pins_out):
    layout = db.Layout()
    layout.dbu = 0.001
    layout.read(os.path.join(PDK, "sg13g2_sram", "gds", SRAM + ".gds"))
    layout.read(os.path.join(PDK, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"))
    sram = layout.cell(SRAM)
    diode = layout.cell(DIODE)
    if sram is None or diode is None:
        sys.exit("antenna_strict_fault: the kit's GDS lacks %s or %s" % (SRAM, DIODE))
    top = layout.create_cell("antenna_fault")
    top.insert(db.CellInstArray(sram.cell_index(), db.Trans()))
    lef = os.path.join(PDK, "sg13g2_sram", "lef", SRAM + ".lef")
    m1 = layout.layer(*METAL1)
    v1 = layout.layer(*VIA1)
    m2 = layout.layer(*METAL2)
    rows = []
    for pin, length, with_diode, verdict in (
        ("B_ADDR[1]", LONG, False, "flagged"),
        ("B_ADDR[0]", SHORT, False, "clean"),
        ("B_ADDR[2]", LONG, True, "clean"),
    ):
        x0, y0, x1, y1 = pin_box(lef, pin)
        middle = (x0 + x1) / 2
        wire = db.DBox(middle - WIRE_WIDTH / 2, y0 - length, middle + WIRE_WIDTH / 2, y1)
        top.shapes(m2).insert(wire)
        if with_diode:
            # the diode's pin A is a Metal1 strip at x 0.38 to 0.63, y 1.13 to 2.41 of the cell
            cell_x = middle - 0.505
            cell_y = y0 - length - 1.7
            top.insert(db.DCellInstArray(diode.cell_index(), db.DTrans(cell_x, cell_y)))
            via = db.DBox(middle - 0.095, cell_y + 1.6, middle + 0.095, cell_y + 1.79)
            top.shapes(v1).insert(via)
            top.shapes(m1).insert(via.enlarged(0.05, 0.05))
            top.shapes(m2).insert(db.DBox(middle - WIRE_WIDTH / 2, cell_y + 1.5, middle + WIRE_WIDTH / 2, y0 - length))
        rows.append("%s %s %.3f %.3f %.3f %.3f" % (pin, verdict, wire.left, wire.bottom, wire.right, wire.top))
    layout.write(gds)
    with open(pins_out, "w") as handle:
        handle.write("\n".join(rows) + "\n")
    print("antenna_strict_fault: wrote %s with wires on %s" % (gds, ", ".join(r.split()[0] for r in rows)))


# klayout -rd gives the two paths as global names
main(globals()["output"], globals()["pins"])
