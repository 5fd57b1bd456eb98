import glob
import os
import sys

import klayout.db as db

def_file, gds_file = sys.argv[1], sys.argv[2]
platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")

# reader settings and layer map from the platform's technology
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config

# The technology names its LEF files relative to the DEF's folder, which would lose the
# vias of a DEF read from elsewhere, so every LEF is named here by its full path.
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += [os.path.join(platform, "lef", name + ".lef") for name in ("fakeregfile_128x64", "fakeram7_256x32")]
lefdef.lef_files = lefs
lefdef.read_lef_with_def = False

# cells come from the kit's GDS and stay instances; the memories have no layout in the
# kit and stay empty, as black boxes
cell_gds = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))
lefdef.macro_layout_files = cell_gds
lefdef.macro_resolution_mode = 0
black_boxes = {"fakeregfile_128x64", "fakeram7_256x32"}

layout = db.Layout()
layout.read(def_file, options)

top = layout.top_cell()
print(f"top cell {top.name}, {top.child_instances()} instances")

# every placed cell but the memories must have a layout
empty = set()
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and cell.is_empty():
        empty.add(cell.name)
if empty - black_boxes:
    sys.exit(f"cells without a layout: {' '.join(sorted(empty - black_boxes)[:20])}")
print(f"black boxes: {' '.join(sorted(empty & black_boxes))}")

layout.write(gds_file)
print(f"wrote {gds_file}")
