# ----------------------------------------------------------------------------
# route_picture.py : picture of the routed layout from the GDS
# ----------------------------------------------------------------------------

import pya

# Only the signal metals are shown. The cells' own layers and the M8 and M9
# mesh would cover the routing at this scale.
SHOWN = {
    "M2": (0x4363d8, 20),
    "M3": (0x3cb44b, 30),
    "M4": (0xe6194b, 40),
    "M5": (0xf58231, 50),
    "M6": (0x911eb4, 60),
    "M7": (0x42d4f4, 70),
}

view = pya.LayoutView()
view.load_layout(gds, False)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

layout = view.cellview(0).layout()
view.clear_layers()
found = []
for name, (colour, number) in SHOWN.items():
    index = layout.find_layer(number, 0)
    if index is None:
        continue
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0"
    properties.name = name
    # Solid and opaque, since transparent layers darken to black where
    # all six overlap at this scale.
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    properties.transparent = False
    view.insert_layer(view.end_layers(), properties)
    found.append(name)
if len(found) < 6:
    print(f"only {found} found in {gds}")
    raise SystemExit(1)

view.zoom_fit()
view.save_image_with_options(image, 1500, 1000, 0, 3, 0, pya.DBox(), False)
print(f"{image}: layers {', '.join(found)}")
