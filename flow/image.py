# Picture of a placed level, registers coloured by unit
# klayout -b -r flow/image.py -rd level=LEVEL -rd def_file=FILE -rd image_file=FILE
#   [-rd abstract_lef=FILE]

import os

import pya

platform = os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/asap7"

# lefdef_config hands out a copy, so the settings are written back. The cells
# are drawn from their LEF (macro_resolution_mode 1), since the kit's LEF
# points at GDS cells that are not loaded here.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [
    platform + "/lef/asap7_tech_1x_201209.lef",
    platform + "/lef/asap7sc7p5t_28_R_1x_220121a.lef",
    platform + "/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    platform + "/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    platform + "/lef/fakeram_256x128.lef",
    platform + "/lef/fakeram7_256x34.lef",
]
if level == "fortepiano_ifc":
    config.lef_files = config.lef_files + [os.path.abspath(abstract_lef)]
config.macro_resolution_mode = 1
config.produce_inst_names = True
options.lefdef_config = config
placed = pya.Layout()
placed.read(def_file, options)
top = placed.top_cell()

# Units by instance name (DEF names are property 1), first match wins. Only
# registers keep their hierarchical names through flat synthesis, so the logic
# cells stay grey.
units = {
    "ifc_carrier": [
        ("u_projection.u_mac", 0x1f77b4),
        ("u_projection.u_score", 0x17becf),
        ("u_projection", 0x9467bd),
        ("u_ingest", 0xff7f0e),
        ("u_chn_buffer", 0xbcbd22),
        ("u_moment", 0x2ca02c),
        ("u_cov_bank", 0xd62728),
        ("u_ctrl", 0xe377c2),
        ("", 0x7f7f7f),
    ],
    "fortepiano_ifc": [
        ("u_classifier", 0x1f77b4),
        ("u_result_banks", 0xd62728),
        ("u_lookup", 0xff7f0e),
        ("u_axil", 0x2ca02c),
        ("u_clock_ctrl", 0x9467bd),
        ("u_reset_ctrl", 0xe377c2),
        ("", 0x7f7f7f),
    ],
}[level]

picture = pya.Layout()
picture.dbu = placed.dbu
canvas = picture.create_cell("placed")
unit_layers = [picture.layer(index + 1, 0) for index in range(len(units))]
macro_layer = picture.layer(100, 0)
die_layer = picture.layer(101, 0)
partition_layer = picture.layer(102, 0)
canvas.shapes(die_layer).insert(top.bbox())

for instance in top.each_inst():
    box = instance.bbox()
    cell_name = instance.cell.name
    if cell_name.startswith("VIA") or cell_name.startswith("TAPCELL"):
        continue
    name = instance.property(1) or ""
    if cell_name.startswith("fakeram"):
        canvas.shapes(macro_layer).insert(box)
        continue
    if cell_name == "ifc_carrier":
        canvas.shapes(partition_layer).insert(box)
        continue
    for index, (prefix, _) in enumerate(units):
        if name.startswith(prefix):
            canvas.shapes(unit_layers[index]).insert(box)
            break

view = pya.LayoutView()
view.show_layout(picture, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
for index, (_, colour) in enumerate(units):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{index + 1}/0"
    properties.fill_color = 0xff000000 | colour
    properties.frame_color = 0xff000000 | colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
for source, fill, frame, pattern in (("102/0", 0xdde8f0, 0x4a6a8a, 0),
                                     ("100/0", 0x404040, 0x404040, 0),
                                     ("101/0", 0x000000, 0x000000, 1)):
    properties = pya.LayerPropertiesNode()
    properties.source = source
    properties.frame_color = 0xff000000 | frame
    properties.fill_color = 0xff000000 | fill
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
width = 900
height = max(200, min(1200, int(width * top.bbox().height() / top.bbox().width())))
view.save_image(image_file, width, height)
