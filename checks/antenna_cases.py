import os

import pya as db

STDCELL_GDS = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")
METAL1, VIA1, METAL2, VIA2, METAL3 = (8, 0), (19, 0), (10, 0), (29, 0), (30, 0)


def box(cell, layout, layer, x1, y1, x2, y2):
    cell.shapes(layout.layer(*layer)).insert(db.DBox(x1, y1, x2, y2))


def via(cell, layout, layer, x, y):
    box(cell, layout, layer, x - 0.095, y - 0.095, x + 0.095, y + 0.095)


def write_case(name, diode, out_dir):
    layout = db.Layout()
    layout.dbu = 0.001
    layout.read(STDCELL_GDS)
    top = layout.create_cell(name)
    for cell_name, x in (("sg13g2_inv_1", 0.0), ("sg13g2_antennanp", 14.0)):
        if cell_name == "sg13g2_antennanp" and diode is None:
            continue
        top.insert(db.DCellInstArray(layout.cell(cell_name).cell_index(), db.DTrans(x, 0.0)))

    # inverter input A (Metal1 0.31..0.625 x 1.52..1.85) on a 10 x 10 um Metal2 plate
    via(top, layout, VIA1, 0.4675, 1.685)
    box(top, layout, METAL2, 0.3, 1.5, 10.3, 11.5)

    # diode pin A (Metal1 0.38..0.63 x 1.13..2.68), cell at x = 14
    if diode == "metal2":
        via(top, layout, VIA1, 14.505, 1.9)
        box(top, layout, METAL2, 10.0, 1.75, 14.7, 2.05)
    elif diode == "metal3":
        via(top, layout, VIA1, 14.505, 1.9)
        box(top, layout, METAL2, 14.3, 1.7, 14.7, 2.1)
        via(top, layout, VIA2, 14.505, 1.9)
        box(top, layout, METAL3, 9.5, 1.75, 14.7, 2.05)
        via(top, layout, VIA2, 9.7, 1.9)

    top_index = top.cell_index()
    keep = set(layout.cell(top_index).called_cells()) | {top_index}
    for index in [c.cell_index() for c in layout.each_cell()]:
        if index not in keep:
            layout.delete_cell(index)
    layout.write(os.path.join(out_dir, name + ".gds"))


os.makedirs(out, exist_ok=True)
for case, diode in (("floating", None), ("diode_metal2", "metal2"), ("diode_metal3", "metal3")):
    write_case(case, diode, out)
