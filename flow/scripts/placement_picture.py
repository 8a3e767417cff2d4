# ============================================================================
# placement_picture.py  PNG of placed cells coloured by unit
# ============================================================================

# Run as: klayout -zz -r flow/scripts/placement_picture.py -rd boxes=FILE
#         -rd output=PNG [-rd width=800]. The boxes come from cell_boxes.tcl.

import re
import pya

UNITS = [
    ("engine",    r"^u_engine\.(?!u_sequencer)",          "#d62728"),
    ("sequencer", r"^u_engine\.u_sequencer",              "#ff9896"),
    ("ingress",   r"^u_ingress|^u_ir\d_mux",              "#1f77b4"),
    ("taps",      r"^u_tap_stage|^u_ts_mux",              "#17becf"),
    ("egress",    r"^u_egress|^u_or_mux",                 "#2ca02c"),
    ("control",   r"^u_(regs|twiddle_load|reset_sync|sync_enable|tw_mux)", "#9467bd"),
    ("memory",    r"^u_(ws_[ab]_bank\d|tf|ir\d|or|ts|tw)\.", "#8c564b"),
    ("other",     r"",                                    "#bbbbbb"),
]

pixels = int(globals().get("width", "800"))
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("placement")
layers = {}
for number, (name, _, _) in enumerate(UNITS + [("macro", "", ""), ("die", "", "")]):
    layers[name] = layout.layer(number + 1, 0)

def box(values):
    x0, y0, x1, y1 = (float(v) for v in values)
    return pya.DBox(x0, y0, x1, y1)

for line in open(boxes):
    name, kind, *coordinates = line.split()
    if kind == "-":
        top.shapes(layers["die"]).insert(box(coordinates))
        continue
    if kind == "macro":
        top.shapes(layers["macro"]).insert(box(coordinates))
        continue
    if kind.startswith("CORE_WELLTAP") or kind.startswith("CORE_SPACER"):
        continue
    unit = next(unit for unit, pattern, _ in UNITS if re.search(pattern, name))
    top.shapes(layers[unit]).insert(box(coordinates))

view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
colours = {name: colour for name, _, colour in UNITS}
colours["macro"] = "#404040"
colours["die"] = "#000000"
for name, index in layers.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{index + 1}/0"
    properties.fill_color = int(colours[name][1:], 16)
    properties.frame_color = int(colours[name][1:], 16)
    properties.dither_pattern = 1 if name == "die" else 0
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
bounds = top.dbbox()
height = int(pixels * bounds.height() / bounds.width())
view.save_image(output, pixels, height)
print(f"placement_picture: {output} ({pixels} x {height})")
