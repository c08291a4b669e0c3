# ============================================================================
# fill_picture.py : picture of one window of a filled GDS on two layers
# ============================================================================

# Run as klayout -b -zz -rd gds=GDS -rd window="X1 Y1 X2 Y2" -rd png=PNG
#        -r scripts/fill_picture.py

import sys

import pya

# Layer, datatype and colour: wiring solid, fill hatched
LAYERS = [(10, 0, 0x2050e0, 0), (10, 22, 0x80a8ff, 5),
          (30, 0, 0xd02020, 0), (30, 22, 0xffa060, 9)]

try:
    left, bottom, right, top = (float(value) for value in window.split())
except ValueError:
    print(f"fill_picture: window '{window}' is not four numbers", file=sys.stderr)
    sys.exit(1)

view = pya.LayoutView()
view.load_layout(gds, True)
view.max_hier()
view.clear_layers()
for number, datatype, colour, pattern in LAYERS:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/{datatype}@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_box(pya.DBox(left, bottom, right, top))
view.save_image(png, 640, int(640 * (top - bottom) / (right - left)))
