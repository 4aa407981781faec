# TopMetal2 lines wider than 5 um need 5 um to any TopMetal2 line that runs
# beside them for over 50 um (the kit's TM2.bR), straps and rings included.
# Usage: klayout -b -r scripts/check_tm2_spacing.py -rd gds=build/tpg/final.gds [-rd top=tpg_top]

import os
import sys

import pya

gds = globals().get("gds", "")
top_name = globals().get("top", "tpg_top")

if not gds or not os.path.isfile(gds) or os.path.getsize(gds) == 0:
    print(f"ERROR: can't read the GDS '{gds}'")
    sys.exit(2)

layout = pya.Layout()
try:
    layout.read(gds)
except Exception as error:
    print(f"ERROR: {gds}: {error}")
    sys.exit(2)
top = layout.cell(top_name)
if top is None:
    print(f"ERROR: {gds} has no cell {top_name}")
    sys.exit(2)

# TopMetal2 drawing, GDS layer 134/0, through the whole hierarchy
um = int(round(1.0 / layout.dbu))
metal = pya.Region(top.begin_shapes_rec(layout.layer(134, 0)))
metal.merge()
if metal.is_empty():
    print("FAIL tm2_spacing: no TopMetal2 shapes, so nothing was measured")
    sys.exit(1)

# A line is wide where a 5 um square fits inside it
spacing = 5 * um
run = 50 * um
wide = metal.sized(-spacing // 2).sized(spacing // 2)

# Facing edges closer than 5 um with over 50 um of common run, kept where
# one of the two edges bounds a wide part
close = metal.space_check(spacing, False, pya.Region.Projection, None, run + 1)
found = []
for pair in close.each():
    for edge in (pair.first, pair.second):
        if not pya.Edges(edge).interacting(wide.edges()).is_empty():
            found.append(pair)
            break

print(f"TopMetal2: {metal.count()} merged shapes, {metal.area() / um / um:.0f} um2, "
      f"of which {wide.area() / um / um:.0f} um2 in lines wider than 5 um")
for pair in found[:10]:
    box = pair.bbox()
    print(f"  {pair.distance() / um:.2f} um over {box.width() / um:.1f} x {box.height() / um:.1f} um "
          f"at ({box.left / um:.1f}, {box.bottom / um:.1f})")
if found:
    print(f"FAIL tm2_spacing: {len(found)} places under 5 um beside a line wider than 5 um for over 50 um")
    sys.exit(1)
print("PASS tm2_spacing: no wide TopMetal2 line has a neighbour within 5 um over 50 um")
sys.exit(0)
