# Writes the layouts on which scripts/metal_space.drc is tried, with
# KLayout's own Python:
#
#   klayout -b -r tests/cases/metal_space_cases.py -rd out=DIR
#
# good.gds    M1 to M5 shapes at exactly the least spacing of each layer:
#             side to side, line end to side and line end to line end.
# bad.gds     the same, with an M2 line end (18 nm wide) 15 nm from the
#             side of a long wire and two M3 line ends 16 nm apart: both
#             gaps touch an edge of 36 nm or less, where the flow's deck
#             does not count them.
# no_m5.gds   good.gds without its M5 shapes.

import os
import pya

out = globals().get("out") or os.environ.get("out")
if not out:
    raise SystemExit("metal_space_cases.py: no output folder given (-rd out=DIR)")
os.makedirs(out, exist_ok=True)

DBU = 0.00025  # um, as the flow's GDS of ASAP7


def nm(value):
    return int(round(value * 0.001 / DBU))


LAYERS = {"M1": (19, 18), "M2": (20, 18), "M3": (30, 18), "M4": (40, 24), "M5": (50, 24)}


def write(name, gap_m2_tip=None, gap_m3_tips=None, with_m5=True):
    layout = pya.Layout()
    layout.dbu = DBU
    top = layout.create_cell("metal_space_case")
    for row, (metal, (number, space)) in enumerate(LAYERS.items()):
        if metal == "M5" and not with_m5:
            continue
        shapes = top.shapes(layout.layer(number, 0))
        width = space
        y0 = row * 2000
        # Two long wires side by side at the least spacing.
        shapes.insert(pya.Box(nm(0), nm(y0), nm(1000), nm(y0 + width)))
        shapes.insert(pya.Box(nm(0), nm(y0 + width + space), nm(1000), nm(y0 + 2 * width + space)))
        # A line end facing the side of a long wire.
        tip_gap = space
        if metal == "M2" and gap_m2_tip is not None:
            tip_gap = gap_m2_tip
        top_of_wire = y0 + 2 * width + space
        shapes.insert(pya.Box(nm(200), nm(top_of_wire + tip_gap), nm(200 + width), nm(top_of_wire + tip_gap + 300)))
        # Two line ends facing each other.
        ends_gap = space
        if metal == "M3" and gap_m3_tips is not None:
            ends_gap = gap_m3_tips
        ends_y = y0 + 1000
        shapes.insert(pya.Box(nm(0), nm(ends_y), nm(300), nm(ends_y + width)))
        shapes.insert(pya.Box(nm(300 + ends_gap), nm(ends_y), nm(600 + ends_gap), nm(ends_y + width)))
    layout.write(os.path.join(out, name))


write("good.gds")
write("bad.gds", gap_m2_tip=15, gap_m3_tips=16)
write("no_m5.gds", with_m5=False)
print(f"metal_space_cases: good.gds, bad.gds and no_m5.gds written to {out}")
