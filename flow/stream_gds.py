# GDS of the routed design from its DEF, with the cells' and SRAMs' own GDS
# usage: klayout -zz -r flow/stream_gds.py -rd def_file=DEF -rd out=GDS -rd kit_dir=DIR
#        -rd tech_lef=LEF -rd cell_lef=LEF -rd layer_map=LYT -rd gds_files="GDS ..."

import os
import re
import sys

import pya

# Variables that klayout's -rd sets in this script's namespace
names = ("def_file", "out", "kit_dir", "tech_lef", "cell_lef", "layer_map", "gds_files")
missing = [name for name in names if name not in globals()]
if missing:
    sys.exit(f"stream_gds: no -rd {' '.join(missing)}")
settings = {name: globals()[name] for name in names}
def_path = os.path.abspath(settings["def_file"])
out_path = os.path.abspath(settings["out"])
def_dir = os.path.dirname(def_path)
kit_dir = settings["kit_dir"]
# The kit folder also holds the run-time copy of the cell LEF, which may be
# the cell_lef itself; a LEF read twice stops the reader.
cell_lef_name = os.path.basename(settings["cell_lef"])
lef_paths = [settings["tech_lef"], settings["cell_lef"]] + sorted(
    os.path.join(kit_dir, name) for name in os.listdir(kit_dir)
    if name.endswith(".lef") and name != cell_lef_name)
gds_paths = settings["gds_files"].split()

# Technology
# The kit's layer map, with LEF paths that count from the DEF's folder. The
# reader resolves them there, and a LEF it misses costs the vias with only a
# warning, so every path is checked here first.
with open(settings["layer_map"]) as source:
    text = source.read()
relative = [os.path.relpath(os.path.abspath(path), def_dir) for path in lef_paths]
for path in relative:
    if not os.path.exists(os.path.join(def_dir, path)):
        sys.exit(f"stream_gds: {path} not found from {def_dir}")
text = re.sub(r"<lef-files>.*?</lef-files>",
              "".join(f"<lef-files>{path}</lef-files>" for path in relative), text, flags=re.S)
text = re.sub(r"<base-path>.*?</base-path>", f"<base-path>{def_dir}</base-path>", text)
# Placement blockages and regions would come out on layers of no mask.
for option in ("produce-placement-blockages", "produce-regions"):
    text = re.sub(f"<{option}>true</{option}>", f"<{option}>false</{option}>", text)
lyt_path = os.path.join(def_dir, "uluru_rake.lyt")
with open(lyt_path, "w") as target:
    target.write(text)
technology = pya.Technology.create_technology("uluru_rake")
technology.load(lyt_path)

# Layout from the DEF
layout = pya.Layout()
layout.read(def_path, technology.load_layout_options)
top = layout.top_cell()
print(f"stream_gds: {top.name} from {def_path}")

# Cell bodies
# The DEF reader draws every cell from its LEF. Those shapes go, and the
# cells' own GDS fills them by name.
lef_cells = set()
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_"):
        continue
    lef_cells.add(cell.name)
    cell.clear_shapes()
for path in gds_paths:
    if not os.path.exists(path):
        sys.exit(f"stream_gds: {path} not found")
    layout.read(path)
empty = sorted(name for name in lef_cells if layout.cell(name).is_empty())
if empty:
    sys.exit(f"stream_gds: no GDS for {len(empty)} cells: {' '.join(empty[:10])}")

# Pins
# Port shapes come out on the pin datatype (16) alone. A copy on the drawing
# datatype (20) makes them metal, so that wires reaching them connect.
pin_layers = 0
for info in list(layout.layer_infos()):
    if info.datatype != 16 or not 67 <= info.layer <= 72:
        continue
    source_layer = layout.layer(info)
    target_layer = layout.layer(info.layer, 20)
    top.shapes(target_layer).insert(top.shapes(source_layer))
    pin_layers += 1
print(f"stream_gds: pin shapes copied to datatype 20 on {pin_layers} layers")

# Only the design's own tree is written.
result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top.name)
result_top.copy_tree(top)
options = pya.SaveLayoutOptions()
options.format = "GDS2"
result.write(out_path, options)
print(f"stream_gds: wrote {out_path}, {result.cells()} cells")
