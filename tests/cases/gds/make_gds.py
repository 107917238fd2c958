#==============================================================
# make_gds.py  Bad inputs for scripts/check_gds.py
#==============================================================
# Writes six layouts of top cell sdu_chip into the folder out, three that
# break a rule and three that keep it:
#   tm2_close.gds      two TopMetal2 lines 10 um wide and 200 um long,
#                      3 um apart (TM2.bR asks 5 um)
#   tm2_apart.gds      the same lines 5 um apart
#   antenna_long.gds   a sg13g2_inv_1 from the kit's cell layout whose
#                      input carries a Metal2 wire of 199 um2 through one
#                      Via1, about 820 times its gate area, with no diode
#   antenna_diode.gds  the same with a sg13g2_antennanp joined to the
#                      wire on Metal2
#   antenna_210.gds    the inverter with a Metal2 wire of 101.4 um, a
#                      ratio of about 210, which stands (1.1 times 200)
#   antenna_230.gds    the same with 111.0 um, about 230, which fails
# klayout -b -r make_gds.py -rd cells=KIT_CELL_GDS -rd out=DIR
import os

import pya

TOPMETAL2 = (134, 0)
METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)


def box(cell, layout, layer, left, bottom, right, top):
    index = layout.layer(*layer)
    cell.shapes(index).insert(pya.DBox(left, bottom, right, top))


def lines(name, space):
    layout = pya.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("sdu_chip")
    box(top, layout, TOPMETAL2, 0, 0, 200, 10)
    box(top, layout, TOPMETAL2, 0, 10 + space, 200, 20 + space)
    layout.write(os.path.join(out, name))  # noqa: F821


def gate(name, diode, length=398.0):
    layout = pya.Layout()
    layout.read(cells)  # noqa: F821
    top = layout.create_cell("sdu_chip")
    top.insert(pya.DCellInstArray(layout.cell("sg13g2_inv_1").cell_index(), pya.DTrans()))
    # Pin A of the inverter is Metal1 (0.31, 1.52) to (0.625, 1.85)
    box(top, layout, VIA1, 0.37, 1.59, 0.56, 1.78)
    box(top, layout, METAL2, 0.215, 1.43, 0.715, 1.43 + length)
    if diode:
        # Pin A of the diode holds Metal1 (0.38, 1.13) to (0.63, 2.68)
        top.insert(pya.DCellInstArray(layout.cell("sg13g2_antennanp").cell_index(), pya.DTrans(10.0, 0.0)))
        box(top, layout, VIA1, 10.41, 1.59, 10.60, 1.78)
        box(top, layout, METAL2, 0.215, 1.43, 10.755, 1.93)
    for index in [cell.cell_index() for cell in layout.top_cells() if cell.name != "sdu_chip"]:
        layout.prune_cell(index, -1)
    layout.write(os.path.join(out, name))  # noqa: F821


def main():
    os.makedirs(out, exist_ok=True)  # noqa: F821
    lines("tm2_close.gds", 3.0)
    lines("tm2_apart.gds", 5.0)
    gate("antenna_long.gds", False)
    gate("antenna_diode.gds", True)
    gate("antenna_210.gds", False, 101.4)
    gate("antenna_230.gds", False, 111.0)
    print(f"make_gds: six layouts written to {out}")  # noqa: F821


main()
