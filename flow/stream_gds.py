# ============================================================================
# stream_gds.py : DEF to GDS with the cell layouts merged
# ============================================================================

# Run as klayout -b -zz -rd def_file=DEF -rd gds_file=GDS -r flow/stream_gds.py

import os
import re
import sys

import pya

KIT = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
SETTINGS = open("flow/settings.tcl").read()


# KLayout ends a script on SystemExit with status 0 and no message, so a
# failure prints its own line and exits with 1
def fail(message):
    print(f"stream_gds: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


def setting(name):
    match = re.search(r"^set\s+" + name + r"\s+(\{[^}]*\}|\S+)", SETTINGS, re.M)
    if not match:
        fail(f"{name} is not in flow/settings.tcl")
    return match.group(1).strip("{}").split()


# ============================================================================
# Reader set-up
# ============================================================================

lefs = [os.path.join(KIT, "libs.ref/sg13g2_stdcell/lef", name)
        for name in ("sg13g2_tech.lef", "sg13g2_stdcell.lef")]
lefs += [os.path.join(KIT, "libs.ref/sg13g2_sram/lef", macro + ".lef")
         for macro in setting("cache_macro") + setting("buffer_macro")]
cell_layouts = [os.path.join(KIT, name) for name in setting("gds_cell_files")]
for path in lefs + cell_layouts:
    if not os.path.isfile(path):
        fail(f"{path} is missing")

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(KIT, setting("gds_layer_map")[0])
lefdef.lef_files = lefs
lefdef.read_lef_with_def = False
lefdef.macro_layout_files = cell_layouts
lefdef.macro_resolution_mode = 0

# Layer names from the map only, so nothing lands on a guessed layer
lefdef.produce_via_geometry = True
lefdef.produce_routing = True
lefdef.produce_special_routing = True
lefdef.produce_pins = True
lefdef.produce_obstructions = False
lefdef.produce_blockages = False
lefdef.produce_cell_outlines = False
lefdef.produce_regions = False
lefdef.produce_placement_blockages = False

# ============================================================================
# Stream
# ============================================================================

layout = pya.Layout()
layout.read(def_file, options)

top = layout.top_cells()
if len(top) != 1:
    fail(f"expected one top cell, found {[cell.name for cell in top]}")
top = top[0]

# Every master that the top places must have come with a layout of its own
empty = sorted({instance.cell.name for instance in top.each_inst()
                if instance.cell.is_empty() and not instance.cell.name.startswith("VIA")})
if empty:
    fail(f"no layout for {len(empty)} cells, such as {empty[:5]}")

layout.write(gds_file)
print(f"stream_gds: {gds_file} holds {top.name} with {len(list(top.each_inst()))} instances")
