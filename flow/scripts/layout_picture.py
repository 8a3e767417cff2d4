# ============================================================================
# layout_picture.py  PNG picture of a DEF or GDS layout
# ============================================================================

# Run as: klayout -zz -r flow/scripts/layout_picture.py -rd layout=FILE
#         -rd output=PNG [-rd lefs="A.lef B.lef"] [-rd width=800]
# A DEF needs its LEF files; a GDS is drawn as streamed. The power grid of a
# DEF is left out unless grid=1, since its straps hide the cells.

import os
import pya

layout_file = layout
output_file = output
pixels = int(globals().get("width", "800"))
lef_files = globals().get("lefs", "").split()

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

options = pya.LoadLayoutOptions()
if layout_file.endswith(".def"):
    lefdef = options.lefdef_config
    lefdef.lef_files = lef_files
    lefdef.read_lef_with_def = False
    lefdef.produce_cell_outlines = True
    lefdef.produce_blockages = False
    lefdef.produce_fills = False
    lefdef.produce_special_routing = globals().get("grid", "0") == "1"

view = pya.LayoutView()
view.load_layout(layout_file, options, True)
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()

box = view.active_cellview().cell.dbbox()
height = int(pixels * box.height() / box.width()) if box.width() > 0 else pixels
view.save_image(output_file, pixels, height)
print(f"layout_picture: {output_file} ({pixels} x {height})")
