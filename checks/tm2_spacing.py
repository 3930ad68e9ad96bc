# TopMetal2 spacing of wide lines (TM2.bR)
# Run as: klayout -b -r checks/tm2_spacing.py -rd gds=FILE -rd report=FILE
import klayout.db as db

WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0

layout = db.Layout()
layout.read(gds)
tops = layout.top_cells()
if len(tops) != 1:
    raise RuntimeError(f"expected one top cell, found {len(tops)}")
top = tops[0]
dbu = layout.dbu

# Drawn TopMetal2 and its pins, merged.
shapes = db.Region()
for datatype in (0, 2):
    index = layout.find_layer(134, datatype)
    if index is not None:
        shapes += db.Region(top.begin_shapes_rec(index))
shapes.merge()
if shapes.is_empty():
    raise RuntimeError("no TopMetal2 shapes in the layout")

# Lines wider than 5 um survive an opening by just over half that width.
half = int(round(WIDE_UM / 2 / dbu)) + 1
wide = shapes.sized(-half).sized(half) & shapes

space = int(round(SPACE_UM / dbu))
run = int(round(RUN_UM / dbu))
pairs = shapes.space_check(space, False, db.Metrics.Projection, None, run, None)
misses = [pair for pair in pairs.each()
          if not wide.interacting(db.Region(pair.first.bbox().enlarged(1, 1))).is_empty()
          or not wide.interacting(db.Region(pair.second.bbox().enlarged(1, 1))).is_empty()]

with open(report, "w") as out:
    out.write(f"TopMetal2 area {shapes.area() * dbu * dbu:.0f} um2, wide lines {wide.count()}\n")
    for pair in misses[:50]:
        box = pair.bbox()
        out.write(f"space {pair.distance() * dbu:.3f} um at ({box.left * dbu:.2f}, {box.bottom * dbu:.2f})"
                  f" to ({box.right * dbu:.2f}, {box.top * dbu:.2f})\n")
    out.write(f"violations {len(misses)}\n")
    out.write("PASS\n" if not misses else "FAIL\n")
if misses:
    raise RuntimeError(f"{len(misses)} TopMetal2 spacing violations")
