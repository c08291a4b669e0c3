# ============================================================================
# density_fill.py : metal and front-end fill of a routed GDS
# ============================================================================

# Run as klayout -b -zz -rd level=BUILD -rd nets=LIST -rd guarded=LIST
#        -r flow/density_fill.py
#
# Reads BUILD/6_final.gds, BUILD/6_final.def and BUILD/7_fill_query.txt, and
# writes BUILD/7_fill.gds, BUILD/7_fill.txt and BUILD/7_fill_report.txt.

import os
import re
import sys
import time

import pya

KIT = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
FLOW = open("flow/settings.tcl").read()
FILL = open(globals().get("settings", "flow/fill_settings.tcl")).read()
FILL_DATATYPE = 22


# KLayout ends a script on SystemExit with status 0 and no message, so a
# failure prints its own line and exits with 1
def fail(message):
    print(f"density_fill: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


START = time.time()


def progress(message):
    print(f"density_fill: {time.time() - START:6.0f} s  {message}", flush=True)


def setting(text, name):
    match = re.search(r"^set\s+" + name + r"\s+(\{[^}]*\}|\S+)", text, re.M)
    if not match:
        fail(f"{name} is not set")
    return match.group(1).strip("{}").split()


def length(name):
    return float(setting(FILL, name)[0])


def lengths(name):
    return [float(value) for value in setting(FILL, name)]


# ============================================================================
# Inputs
# ============================================================================

paths = {name: os.path.join(level, name)
         for name in ("6_final.gds", "6_final.def", "7_fill_query.txt")}
for path in list(paths.values()) + [nets, guarded]:
    if not os.path.isfile(path):
        fail(f"{path} is missing")

die = None
rows = []
macros = []
pins = []
clock_nets = set()
supply_nets = set()
for number, line in enumerate(open(paths["7_fill_query.txt"]), 1):
    words = line.split()
    if not words or words[0].startswith("#"):
        continue
    kind = words[0]
    try:
        if kind == "die":
            die = pya.Box(*map(int, words[1:5]))
        elif kind == "row":
            rows.append(pya.Box(*map(int, words[1:5])))
        elif kind == "macro":
            macros.append((words[1], pya.Box(*map(int, words[2:6])), words[6]))
        elif kind == "pin":
            pins.append((words[1], words[2], pya.Box(*map(int, words[3:7]))))
        elif kind == "clock":
            clock_nets.add(words[1])
        elif kind == "supply":
            supply_nets.add(words[1])
        elif kind not in ("core", "blockage"):
            raise ValueError(kind)
    except (ValueError, IndexError):
        fail(f"{paths['7_fill_query.txt']} line {number} does not parse: {line.strip()}")
if die is None or not rows or not macros or not supply_nets:
    fail(f"{paths['7_fill_query.txt']} lacks the die, rows, macros or supply nets")

def net_list(path):
    names = {line.strip() for line in open(path) if line.strip() and not line.startswith("#")}
    if not names:
        fail(f"{path} lists no net")
    return names


listed_nets = net_list(nets)
guarded_nets = net_list(guarded)

layout = pya.Layout()
layout.read(paths["6_final.gds"])
top = layout.cell("mcr")
if top is None:
    fail(f"no cell mcr in {paths['6_final.gds']}")
if abs(layout.dbu - 0.001) > 1e-9:
    fail(f"the GDS unit is {layout.dbu} um, and the query's is 0.001 um")


def um(value):
    return int(round(value / layout.dbu))


def drawn(number, datatype=0):
    index = layout.find_layer(number, datatype)
    if index is None:
        return pya.Region()
    region = pya.Region(top.begin_shapes_rec(index))
    region.merge()
    return region


# ============================================================================
# Routing of the DEF by net
# ============================================================================

# The DEF is read again with each wire's net as a property, which sorts the
# wiring into supply, clock, listed and other signal nets
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(KIT, setting(FLOW, "gds_layer_map")[0])
lefdef.lef_files = [os.path.join(KIT, "libs.ref/sg13g2_stdcell/lef", name)
                    for name in ("sg13g2_tech.lef", "sg13g2_stdcell.lef")]
lefdef.lef_files += [os.path.join(KIT, "libs.ref/sg13g2_sram/lef", macro + ".lef")
                     for macro in setting(FLOW, "cache_macro") + setting(FLOW, "buffer_macro")]
lefdef.read_lef_with_def = False
lefdef.net_property_name = "net"
lefdef.produce_routing = True
lefdef.produce_special_routing = True
lefdef.produce_via_geometry = False
lefdef.produce_pins = False
lefdef.produce_obstructions = False
lefdef.produce_blockages = False
lefdef.produce_cell_outlines = False
lefdef.produce_regions = False
lefdef.produce_placement_blockages = False
wiring = pya.Layout()
wiring.read(paths["6_final.def"], options)
wiring_top = wiring.top_cells()
if len(wiring_top) != 1:
    fail(f"the DEF gives {len(wiring_top)} top cells")
wiring_top = wiring_top[0]
scale = wiring.dbu / layout.dbu
progress("layouts read")

METALS = [("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67),
          ("TopMetal1", 126)]
classes = {}
for name, number in METALS:
    found = {"supply": pya.Region(), "guarded": pya.Region(), "listed": pya.Region(), "signal": pya.Region()}
    index = wiring.find_layer(number, 0)
    if index is not None:
        for shape in wiring_top.shapes(index).each():
            net = shape.property("net")
            if net is None:
                fail(f"a {name} wire of the DEF has no net")
            if net in supply_nets:
                group = "supply"
            elif net in guarded_nets:
                group = "guarded"
            elif net in clock_nets or net in listed_nets:
                group = "listed"
            else:
                group = "signal"
            found[group].insert(shape.polygon.transformed(pya.ICplxTrans(scale)))
    for region in found.values():
        region.merge()
    classes[name] = found
    if found["supply"].is_empty() and found["signal"].is_empty():
        fail(f"the DEF has no {name} wiring")

# ============================================================================
# Keep-outs
# ============================================================================

def inside_band(name):
    return pya.Region(die).sized(-um(length(name)))

# Signal pins keep a box from the die edge inwards on their own layer and
# the layers beside it, where the top's wire or the neighbour's pin lands
ORDER = [name for name, _ in METALS]
depth = um(length("fill_pin_depth_um"))
side = um(length("fill_pin_side_um"))
pin_boxes = {name: pya.Region() for name in ORDER}
for pin_name, layer_name, box in pins:
    if layer_name not in ORDER:
        fail(f"pin {pin_name} is on {layer_name}")
    if box.left <= die.left:
        keep = pya.Box(die.left, box.bottom - side, die.left + depth, box.top + side)
    elif box.right >= die.right:
        keep = pya.Box(die.right - depth, box.bottom - side, die.right, box.top + side)
    elif box.bottom <= die.bottom:
        keep = pya.Box(box.left - side, die.bottom, box.right + side, die.bottom + depth)
    elif box.top >= die.top:
        keep = pya.Box(box.left - side, die.top - depth, box.right + side, die.top)
    else:
        fail(f"pin {pin_name} is not on the die edge")
    position = ORDER.index(layer_name)
    for near in ORDER[max(position - 1, 0):position + 2]:
        pin_boxes[near].insert(keep)

# Macros: Metal1 to Metal4 are obstructed by their abstracts. Along each
# pin edge a band stays free where the SRAM pins are reached.
macro_region = pya.Region([box for _, box, _ in macros])
edge = um(length("fill_sram_edge_um"))
sram_edges = pya.Region()
for _, box, side_name in macros:
    if side_name == "south":
        sram_edges.insert(pya.Box(box.left - edge, box.bottom - edge, box.right + edge, box.bottom))
    else:
        sram_edges.insert(pya.Box(box.left - edge, box.top, box.right + edge, box.top + edge))
obstructed = {"Metal1", "Metal2", "Metal3", "Metal4"}
pin_edge_layers = set(setting(FILL, "fill_sram_edge_layers"))

# ============================================================================
# Tiles
# ============================================================================

# Tiles are laid in passes, largest first, each pass aligned to the free
# polygon that it fills, which fills narrow polygons far better than one grid
# for the die. The alignment depends on the polygon alone, so the same free
# area always gets the same tiles. A tile nearer than the gap to a tile of
# an earlier pass or of its own pass is dropped, and the next pass fills what
# is left at the gap from the tiles kept.
scratch = layout.layer(10000, 0)
GRID = 5


def draw_tiles(free, sizes, gap):
    gap = um(gap)
    placed = pya.Region()
    placed.merged_semantics = False
    left = free.dup()
    left.merge()
    for width, height in sizes:
        if left.is_empty():
            break
        holder = layout.create_cell("fill_holder")
        tile = layout.create_cell(f"fill_tile_{width}_{height}")
        box = pya.Box(0, 0, um(width), um(height))
        tile.shapes(scratch).insert(box)
        holder.fill_region(left, tile.cell_index(), box, pya.Vector(box.width() + gap, 0),
                           pya.Vector(0, box.height() + gap), None, None, pya.Vector(gap, gap), None)
        holder.flatten(-1, True)
        tiles = pya.Region(holder.shapes(scratch))
        tiles.merged_semantics = False
        layout.delete_cell(holder.cell_index())

        # The kit draws on a grid of 5 nm. A tile moves by 2 nm at most, which
        # every spacing of the settings leaves room for.
        tiles = tiles.snapped(GRID, GRID)
        tiles = tiles.not_interacting(placed.sized(gap - 1))
        pairs = tiles.space_check(gap)
        if not pairs.is_empty():
            tiles = tiles.not_interacting(pairs.second_edges())
        placed += tiles
        left -= tiles.sized(gap)
        left.merge()
    return placed


def tile_sizes(name):
    values = lengths(name)
    if len(values) % 2:
        fail(f"{name} needs width and height pairs")
    return list(zip(values[0::2], values[1::2]))


# ============================================================================
# Fill by layer
# ============================================================================

fill = {}

# Metal1 to Metal5: each layer from its own shapes and classes alone
supply_space = um(length("fill_space_supply_um"))
signal_spaces = lengths("fill_space_signal_um")
if len(signal_spaces) != 5:
    fail("fill_space_signal_um needs one spacing for each of Metal1 to Metal5")
listed_space = um(length("fill_space_listed_um"))
guarded_space = um(length("fill_space_guarded_um"))
cover = um(length("fill_cover_guarded_um"))
cover_layers = int(length("fill_cover_layers"))
for name, number in METALS[:5]:
    shapes = drawn(number)
    found = classes[name]
    keep = (shapes - found["supply"]).sized(um(signal_spaces[ORDER.index(name)]))
    keep += found["supply"].sized(supply_space)
    keep += found["listed"].sized(listed_space)
    keep += found["guarded"].sized(guarded_space)

    # Fill above or below a guarded net's wire adds to its capacitance more
    # than fill beside it, so the Metal1 to Metal5 layers near its layer keep
    # clear over it. TopMetal1 and the front end never depend on it.
    position = ORDER.index(name)
    for near in ORDER[max(position - cover_layers, 0):min(position + cover_layers + 1, 5)]:
        if near != name:
            keep += classes[near]["guarded"].sized(cover)
    keep += pin_boxes[name]
    if name in obstructed:
        keep += macro_region
    if name in pin_edge_layers:
        keep += sram_edges
    free = inside_band("fill_edge_metal_um") - keep
    progress(f"{name} free {free.area() * layout.dbu ** 2:.0f} um2")
    fill[name] = (number, draw_tiles(free, tile_sizes("fill_metal_tiles_um"), length("fill_metal_gap_um")))

# TopMetal1: between the supply straps
top_shapes = drawn(126)
free = inside_band("fill_edge_top_um") - top_shapes.sized(um(length("fill_space_top_um"))) - pin_boxes["TopMetal1"]
progress(f"TopMetal1 free {free.area() * layout.dbu ** 2:.0f} um2")
fill["TopMetal1"] = (126, draw_tiles(free, tile_sizes("fill_top_tiles_um"), length("fill_top_gap_um")))

# Activ: outside the rows and the macros alone, clear of every front-end
# shape of the cells and SRAMs
rows_region = pya.Region(rows)
free = inside_band("fill_edge_activ_um")
free -= rows_region.sized(um(length("fill_row_gap_um")))
free -= macro_region.sized(um(length("fill_macro_gap_um")))

# Only the front-end shapes near that area are read, since the cells stand
# in the rows
near = free.sized(um(2 * length("fill_space_gate_um")))
activ_space = um(length("fill_space_activ_um"))
gate_space = um(length("fill_space_gate_um"))
for number, space in ((1, activ_space), (5, gate_space), (6, gate_space), (26, gate_space),
                      (31, gate_space), (32, gate_space)):
    index = layout.find_layer(number, 0)
    if index is None:
        continue
    shapes = pya.Region(pya.RecursiveShapeIterator(layout, top, index, near, True))
    free -= shapes.sized(space)
progress(f"Activ free {free.area() * layout.dbu ** 2:.0f} um2")
fill["Activ"] = (1, draw_tiles(free, tile_sizes("fill_activ_tiles_um"), length("fill_activ_gap_um")))

# ============================================================================
# Outputs
# ============================================================================

order = ["Activ", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
report = [f"# Generated by flow/density_fill.py from {level}",
          f"# {'layer':<10} {'tiles':>8} {'area um2':>12} {'of die %':>9}"]
die_area = die.area() * layout.dbu ** 2
with open(os.path.join(level, "7_fill.txt"), "w") as listing:
    listing.write(f"# Generated by flow/density_fill.py from {level}: LAYER X1 Y1 X2 Y2, database units\n")
    for name in order:
        number, tiles = fill[name]
        boxes = sorted((box.left, box.bottom, box.right, box.top) for box in
                       (polygon.bbox() for polygon in tiles.each()))
        index = layout.layer(number, FILL_DATATYPE)
        for left, bottom, right, upper in boxes:
            top.shapes(index).insert(pya.Box(left, bottom, right, upper))
            listing.write(f"{name} {left} {bottom} {right} {upper}\n")
        area = sum((right - left) * (upper - bottom) for left, bottom, right, upper in boxes) * layout.dbu ** 2
        report.append(f"  {name:<10} {len(boxes):>8} {area:>12.0f} {100.0 * area / die_area:>9.2f}")
        if not boxes:
            fail(f"no {name} fill could be drawn")

save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(os.path.join(level, "7_fill.gds"), save)
open(os.path.join(level, "7_fill_report.txt"), "w").write("\n".join(report) + "\n")
print("\n".join(report))
