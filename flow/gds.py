import os
import sys

import pya

platform = os.environ["PLATFORM_DIR"]
flow_dir = os.environ["FLOW_DIR"]
lef_dir = os.path.join(platform, "lef")
gds_dir = os.path.join(platform, "gds")

# reader set-up
# The layer map comes from the platform's technology file. Its LEF paths are relative to wherever the DEF
# lies, so the LEF files are named here in full, and the cells' layouts are read in place of their LEF views.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.read_lef_with_def = False
config.lef_files = [os.path.join(lef_dir, name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram7_64x256.lef",
    "fakeregfile_64x64.lef",
)]
config.macro_resolution_mode = 2
config.macro_layout_files = [os.path.join(gds_dir, name) for name in (
    "asap7sc7p5t_28_R_220121a.gds",
    "asap7sc7p5t_28_L_220121a.gds",
    "asap7sc7p5t_28_SL_220121a.gds",
)]

layout = pya.Layout()
layout.read(os.path.join(flow_dir, "6_final.def"), options)
top = layout.top_cell()

# cells without a layout
# The memory macros have no layout in the platform and stay as empty cells of their own name, which
# sign-off reads as black boxes. Any other empty cell means a missing layout.
empty = set()
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.bbox().empty():
        empty.add(cell.name)
missing = sorted(name for name in empty if not name.startswith(("fakeram", "fakeregfile")))
print("gds: black boxes " + " ".join(sorted(empty - set(missing))))
if missing:
    print("gds: cells without a layout: " + " ".join(missing))
    sys.exit(1)

layout.write(os.path.join(flow_dir, "6_final.gds"))
print("gds: wrote %s with %d instances" % (os.path.join(flow_dir, "6_final.gds"), top.child_instances()))
