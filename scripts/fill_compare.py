# ============================================================================
# fill_compare.py : layers on which two filled GDS differ
# ============================================================================

# Run as klayout -b -zz -rd first=GDS -rd second=GDS -rd changed="Metal1 Via1 ..."
#        -r scripts/fill_compare.py
#
# The cells must be the same masters in the same places, and every layer
# and datatype of the top's own shapes and vias is compared flat. The run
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

# Cell instances other than vias are compared as a list of masters and
# places, and then dropped, so that the layers compare the top's own shapes
# and the vias flat, which is all that a metal-only change and the fill can
# touch
layouts = []
placements = []
for path in (first, second):
    layout = pya.Layout()
    try:
        layout.read(path)
    except Exception as error:
        fail(f"cannot read {path}: {error}")
    top = layout.cell("mcr")
    if top is None:
        fail(f"no cell mcr in {path}")
    cells = []
    for instance in list(top.each_inst()):
        if instance.cell.name.startswith("VIA"):
            continue
        cells.append(f"{instance.cell.name} {instance.dcplx_trans}")
        instance.delete()
    placements.append(sorted(cells))
    layouts.append(layout)
if placements[0] != placements[1]:
    moved = sorted(set(placements[0]) ^ set(placements[1]))
    fail(f"{first} and {second} place different cells, such as {moved[:3]}")
print(f"cells: the same {len(placements[0])} cells in the same places")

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
