# Keep-out check on a GDS

# Run as: klayout -b -r check_keepout.py -rd gds=FILE.gds -rd layers=KIT.lyp
#         -rd box="X0 Y0 X1 Y1" -rd min_side=UM
# The box is in micrometres. Every shape on a layer below TopMetal2 and every
# cell instance with such shapes must stay out of it.
import sys
import xml.etree.ElementTree as ElementTree

import pya

LAYERS = ("Activ", "GatPoly", "Cont", "Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3",
          "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1")
PURPOSES = ("drawing", "pin", "filler")


def fail(text):
    print(f"Keep-out: FAIL, {text}", flush=True)
    sys.exit(1)


# Find the layer numbers in the kit's layer properties
# Only the purposes that a stream-out writes as geometry are read, because the
# nofill and boundary purposes mark areas and may lie over the keep-out.
numbers = {}
try:
    for properties in ElementTree.parse(layers).getroot().iter("properties"):
        name = properties.findtext("name") or ""
        source = properties.findtext("source") or ""
        layer, _, purpose = name.partition(".")
        if layer in LAYERS and purpose in PURPOSES:
            number, _, datatype = source.split("@")[0].partition("/")
            numbers[(int(number), int(datatype))] = name
except (OSError, ElementTree.ParseError, ValueError) as error:
    fail(f"cannot read {layers}: {error}")
missing = [layer for layer in LAYERS if not any(name.startswith(layer + ".") for name in numbers.values())]
if missing:
    fail(f"no layer numbers for {', '.join(missing)} in {layers}")
print(f"Keep-out: {len(numbers)} layer and purpose pairs from {layers}", flush=True)

# Read the layout and the box
layout = pya.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    fail(f"cannot read {gds}: {error}")
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{gds} has {len(tops)} top cells, not one")
top = tops[0]
x0, y0, x1, y1 = (float(value) for value in box.split())
side = min(x1 - x0, y1 - y0)
die = top.dbbox()
print(f"Keep-out: {top.name} in {gds}, {die.width():.2f} x {die.height():.2f} um", flush=True)
print(f"Keep-out: box ({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f}), "
      f"{side:.2f} um a side, {100.0 * (x1 - x0) * (y1 - y0) / die.area():.2f}% of the layout", flush=True)
if side < float(min_side):
    fail(f"the box is {side:.2f} um a side, under {min_side} um")
keepout = pya.Region(pya.DBox(x0, y0, x1, y1).to_itype(layout.dbu))

# Look for shapes inside the box on every forbidden layer, through the hierarchy
# Shapes that only touch the box's edge have no common area and are not counted.
violations = 0
forbidden = []
for (number, datatype), name in sorted(numbers.items()):
    index = layout.find_layer(number, datatype)
    if index is None:
        continue
    forbidden.append(index)
    inside = pya.Region(top.begin_shapes_rec_overlapping(index, keepout.bbox())) & keepout
    if not inside.is_empty():
        violations += inside.count()
        first = inside.bbox().to_dtype(layout.dbu)
        print(f"  VIOLATION {inside.count()} shapes of {name} ({number}/{datatype}) in the box, "
              f"within ({first.left:.2f}, {first.bottom:.2f}) to ({first.right:.2f}, {first.top:.2f})", flush=True)
print(f"Keep-out: {len(forbidden)} forbidden layers present in the layout", flush=True)

# Look for cell instances whose outline enters the box
# A cell that holds shapes only on TopMetal2 and above (a via stack of a strap)
# may cross it.
instances = 0
for instance in top.each_inst():
    cell = instance.cell
    if not any(not cell.bbox_per_layer(index).empty() for index in forbidden):
        continue
    if not (pya.Region(instance.bbox()) & keepout).is_empty():
        instances += 1
        if instances <= 20:
            outline = instance.dbbox()
            print(f"  VIOLATION instance of {cell.name} at ({outline.left:.2f}, {outline.bottom:.2f}) "
                  f"to ({outline.right:.2f}, {outline.top:.2f}) enters the box", flush=True)

if violations or instances:
    fail(f"{violations} shapes and {instances} cell instances in the keep-out of {gds}")
print(f"Keep-out: PASS, no shape below TopMetal2 and no cell in the box", flush=True)
