"""Render a placed or routed DEF as a floorplan picture for the run records.

    layout_png.py DEF PNG [WIDTH]

Macros, standard cells coloured by the unit they belong to, and the die
outline are drawn; wires and the supply grid are left out so the placement
can be read at a glance.
"""

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

definition, picture = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1200
flow = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
platform = f"{flow}/platforms/sky130hd"
root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

# Units and their colours, first match wins
UNITS = [
    ("macro", r"u_macro$", "#9e9e9e"),
    ("ingress", r"u_ingress|u_pair_arbiter", "#1f77b4"),
    ("bank write", r"u_bank_write", "#17becf"),
    ("read control", r"u_read_control", "#2ca02c"),
    ("head buffer", r"u_head_buffer", "#98df8a"),
    ("merge tree", r"g_level\d|u_root", "#ff7f0e"),
    ("packer", r"u_page_packer|u_timing_unit", "#d62728"),
    ("downlink", r"u_downlink|u_config|reset_sync", "#9467bd"),
    ("tap", r"^TAP_|tapvpwrvgnd", "#e0e0e0"),
    ("fill", r"__fill_|__decap_", None),
    ("clock and repair", r".", "#8c564b"),
]

options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.macro_resolution_mode = 1
lefdef.lef_files = [f"{platform}/lef/sky130_fd_sc_hd.tlef", f"{platform}/lef/sky130_fd_sc_hd_merged.lef",
                    f"{root}/build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"]
lefdef.produce_via_geometry = False
lefdef.produce_routing = False
lefdef.produce_special_routing = False
lefdef.produce_pins = False
lefdef.produce_labels = False
options.lefdef_config = lefdef
source = db.Layout()
source.read(definition, options)
top = source.top_cell()

drawing = db.Layout()
drawing.dbu = source.dbu
canvas = drawing.create_cell("floorplan")
layers = {unit: drawing.layer(index + 1, 0) for index, (unit, _, _) in enumerate(UNITS)}
outline = drawing.layer(100, 0)
canvas.shapes(outline).insert(db.Box(top.bbox()))

# Each component at its DEF location, sized by its LEF macro; a DEF
# location is the lower-left corner of the placed, oriented cell
text = open(definition).read()
scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
components = text.split("\nCOMPONENTS", 1)[1].split("END COMPONENTS")[0]
pattern = r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)"
for name, master, x, y, orient in re.findall(pattern, components, re.M | re.S):
    cell = source.cell(master)
    if cell is None:
        continue
    size = cell.dbbox()
    w, h = (size.height(), size.width()) if orient in ("E", "W", "FE", "FW") else (size.width(), size.height())
    left, bottom = int(x) / scale, int(y) / scale
    name = name.replace("\\", "")
    unit = "macro" if "sram" in master else next(unit for unit, rule, _ in UNITS if re.search(rule, f"{name} {master}"))
    if unit == "fill":
        continue
    canvas.shapes(layers[unit]).insert(db.DBox(left, bottom, left + w, bottom + h))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(drawing, False)
view.clear_layers()
for (unit, _, colour), index in zip(UNITS, range(len(UNITS))):
    if colour is None:
        continue
    props = lay.LayerPropertiesNode()
    props.source = f"{index + 1}/0"
    props.fill_color = int(colour[1:], 16)
    props.frame_color = int(colour[1:], 16)
    props.dither_pattern = 0
    props.name = unit
    view.insert_layer(view.end_layers(), props)
props = lay.LayerPropertiesNode()
props.source = "100/0"
props.frame_color = 0x000000
props.dither_pattern = 1
view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_box(db.DBox(top.dbbox()).enlarged(20, 20))
box = top.dbbox()
height = int(width * box.height() / box.width())
view.save_image(picture, width, height)
print(f"wrote {picture} ({width} x {height}); colours: " + ", ".join(f"{unit} {colour}" for unit, _, colour in UNITS if colour))
