# ============================================================================
# fill_compare.py : layers on which two filled GDS differ
# ============================================================================

# Run as klayout -b -zz -rd first=GDS -rd second=GDS -rd changed="Metal1 Via1 ..."
#        -r scripts/fill_compare.py
#
# Every layer and datatype of the two top cells is compared flat. The run
# fails when a layer outside the changed list differs, fill included.

import sys

import pya

NUMBERS = {"Activ": 1, "GatPoly": 5, "Cont": 6, "Metal1": 8, "Metal2": 10, "Via1": 19,
           "Via2": 29, "Metal3": 30, "Via3": 49, "Metal4": 50, "Via4": 66, "Metal5": 67,
           "TopVia1": 125, "TopMetal1": 126, "TopVia2": 133, "TopMetal2": 134}
NAMES = {number: name for name, number in NUMBERS.items()}


def fail(message):
    print(f"fill_compare: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


unknown = [name for name in changed.split() if name not in NUMBERS]
if unknown:
    fail(f"unknown layers {unknown}")
allowed = {NUMBERS[name] for name in changed.split()}

layouts = []
for path in (first, second):
    layout = pya.Layout()
    try:
        layout.read(path)
    except Exception as error:
        fail(f"cannot read {path}: {error}")
    if layout.cell("mcr") is None:
        fail(f"no cell mcr in {path}")
    layouts.append(layout)

keys = sorted({(info.layer, info.datatype) for layout in layouts
               for info in (layout.get_info(index) for index in layout.layer_indexes())})
misses = []
print(f"{'layer':<12} {'datatype':>8} {'differs um2':>12}")
for number, datatype in keys:
    regions = []
    for layout in layouts:
        index = layout.find_layer(number, datatype)
        region = pya.Region() if index is None else pya.Region(layout.cell("mcr").begin_shapes_rec(index))
        regions.append(region)
    difference = regions[0] ^ regions[1]
    if difference.is_empty():
        continue
    area = difference.area() * layouts[0].dbu ** 2
    name = NAMES.get(number, str(number))
    print(f"{name:<12} {datatype:>8} {area:>12.1f}")
    if number not in allowed:
        misses.append(f"{name}/{datatype}")
if misses:
    fail(f"{first} and {second} differ on layers outside the change: {', '.join(misses)}")
print(f"fill_compare: {first} and {second} differ only on {changed}")
