import os
import re
import sys

import pya

# klayout -zz -r flow/gds.py -rd def_file=... -rd gds_file=... -rd top=barv
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lef_dir = os.path.join(platform, "lef")
flavors = os.environ.get("BARV_VT_FLAVORS", "LVT SLVT").split()
tags = [flavor.replace("VT", "") for flavor in flavors]

# The kit macros ship a LEF and no layout, so they stay empty cells in the stream.
black_boxes = re.compile(r"^(fakeram7_|fakeregfile_)")

# technology
# The LEF list is given in full with absolute paths. The .lyt names its LEF relative to the
# folder of the DEF, and a stream from any other folder silently loses its vias.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefs = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(lef_dir, f"asap7sc7p5t_28_{tag}_1x_220121a.lef") for tag in tags]
lefs += [os.path.join(lef_dir, f"{name}.lef") for name in ("fakeram7_256x32", "fakeram7_64x256", "fakeregfile_64x64")]
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

# design
layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

vias = sum(1 for cell in layout.each_cell() if cell.name.startswith("VIA_"))
if vias == 0:
    print("gds: the DEF came in without vias")
    sys.exit(1)

# cells
for tag in tags:
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{tag}_220121a.gds"))

stream = pya.Layout()
stream.dbu = layout.dbu
stream.create_cell(top).copy_tree(layout.cell(top))

errors = 0
for cell in stream.each_cell():
    if cell.is_empty() and not black_boxes.match(cell.name):
        print(f"gds: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"gds: cell {cell.name} is placed nowhere")
        errors += 1
if errors:
    sys.exit(1)

stream.write(gds_file)
print(f"gds: wrote {gds_file} with {stream.cells()} cells")
