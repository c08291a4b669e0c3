# ============================================================================
# density_table.py : layer density of a GDS, whole die and 800 um windows
# ============================================================================

# Run as klayout -b -zz -rd gds=GDS -rd top=mcr [-rd out=FILE] -r scripts/density_table.py
#
# The windows are those of the kit's density rules: 800 x 800 um at a step
# of 400 um from the die's lower-left corner, with one more row and column
# that end on the die's top and right edges. The die is the layout's extent.

import sys

import pya

WINDOW_UM = 800.0
STEP_UM = 400.0

# Layer, drawing and filler datatypes, and the kit's global and window ranges
# (percent; None where the kit has no such rule)
LAYERS = [
    ("Activ",     1,   [0, 20, 22], (35, 55), (25, 65)),
    ("GatPoly",   5,   [0, 22],     (15, None), (None, None)),
    ("Metal1",    8,   [0, 22],     (35, 60), (25, 75)),
    ("Metal2",    10,  [0, 22],     (35, 60), (25, 75)),
    ("Metal3",    30,  [0, 22],     (35, 60), (25, 75)),
    ("Metal4",    50,  [0, 22],     (35, 60), (25, 75)),
    ("Metal5",    67,  [0, 22],     (35, 60), (25, 75)),
    ("TopMetal1", 126, [0, 22],     (25, 70), (None, None)),
    ("TopMetal2", 134, [0, 22],     (25, 70), (None, None)),
]
SLIT_DATATYPE = 24


def fail(message):
    print(f"density_table: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


def windows(die):
    def starts(low, size):
        count = max(1 + int((size - WINDOW_UM) // STEP_UM), 1)
        points = [low + index * STEP_UM for index in range(count)]
        if size > WINDOW_UM + (count - 1) * STEP_UM:
            points.append(low + size - WINDOW_UM)
        return points
    return [pya.DBox(x, y, x + WINDOW_UM, y + WINDOW_UM)
            for y in starts(die.bottom, die.height())
            for x in starts(die.left, die.width())]


layout = pya.Layout()
try:
    layout.read(gds)
except Exception as error:
    fail(f"cannot read {gds}: {error}")
cell = layout.cell(top)
if cell is None:
    fail(f"no cell {top} in {gds}")
die = cell.dbbox()
die_region = pya.Region(die.to_itype(layout.dbu))
boxes = windows(die)
lines = [f"# {gds}", f"# die {die.left:.2f} {die.bottom:.2f} {die.right:.2f} {die.top:.2f} um",
         "# layer       global  rule     " + " ".join(f"w{index:02d}" for index in range(len(boxes)))]
for index, box in enumerate(boxes):
    lines.append(f"# w{index:02d} = ({box.left:.1f}, {box.bottom:.1f}) to ({box.right:.1f}, {box.top:.1f})")
misses = []
for name, number, datatypes, global_range, window_range in LAYERS:
    region = pya.Region()
    for datatype in datatypes:
        index = layout.find_layer(number, datatype)
        if index is not None:
            region += pya.Region(cell.begin_shapes_rec(index))
    slit = layout.find_layer(number, SLIT_DATATYPE)
    if slit is not None:
        region -= pya.Region(cell.begin_shapes_rec(slit))
    region.merge()
    total = 100.0 * region.area() / die_region.area()
    figures = []
    for box in boxes:
        window = pya.Region(box.to_itype(layout.dbu)) & die_region
        figures.append(100.0 * (region & window).area() / window.area())
    low, high = global_range
    rule = f"{low or 0:g}-{high or 100:g}"
    lines.append(f"{name:<12} {total:6.2f}  {rule:<7}  " + " ".join(f"{value:5.1f}" for value in figures))
    if (low is not None and total < low) or (high is not None and total > high):
        misses.append(f"{name} global {total:.2f}%")
    low, high = window_range
    for index, value in enumerate(figures):
        if (low is not None and value < low) or (high is not None and value > high):
            misses.append(f"{name} w{index:02d} {value:.1f}%")
lines.append("# outside the kit's ranges: " + (", ".join(misses) if misses else "none"))
text = "\n".join(lines) + "\n"
print(text, end="")
if "out" in globals():
    open(out, "w").write(text)
