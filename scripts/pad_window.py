# Window of a GDS with M8, V8, M9 and V9 only, for a quick run of the kit's deck over a few bump pads
# $PYTHON_EXE scripts/pad_window.py IN.gds OUT.gds X0 Y0 X1 Y1 (um)

import sys

import klayout.db as db

source, target = sys.argv[1], sys.argv[2]
x0, y0, x1, y1 = (float(value) for value in sys.argv[3:7])
layers = {(80, 0), (85, 0), (90, 0), (95, 0)}

layout = db.Layout()
layout.read(source)
top = layout.top_cell()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if (info.layer, info.datatype) not in layers:
        layout.delete_layer(index)

window = layout.clip(top.cell_index(), db.DBox(x0, y0, x1, y1).to_itype(layout.dbu))
if layout.cell(window).bbox().empty():
    sys.exit(f"pad_window: nothing of M8 to V9 inside the window in {source}")
options = db.SaveLayoutOptions()
options.add_cell(window)
layout.write(target, options)
