# Stream of the final DEF merged with the ASAP7 cell GDS, for klayout -zz -r
#   -rd def=FILE -rd out=FILE -rd platform=DIR [-rd allow_empty=REGEX]

import glob
import os
import re
import sys

import pya

def_file = globals().get("def")
out_file = globals().get("out")
platform_dir = globals().get("platform", "/opt/orfs/flow/platforms/asap7")
allow_empty = re.compile(globals().get("allow_empty", "fake.*"))
macros = ["fakeram_256x64", "fakeregfile_64x64", "fakeram7_128x64"]


def fail(text):
    print("stream: FAIL, " + text)
    sys.exit(1)


if not def_file or not out_file:
    fail("give -rd def=FILE -rd out=FILE")

tech = pya.Technology()
tech.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
lefdef = options.lefdef_config

# LEF files by full path
# The .lyt names its LEF relative to the DEF's folder, and a DEF read from
# anywhere else then loses its vias with only a warning.
lef_files = [os.path.join(platform_dir, "lef", "asap7_tech_1x_201209.lef")]
lef_files += [os.path.join(platform_dir, "lef", "asap7sc7p5t_28_%s_1x_220121a.lef" % flavour) for flavour in ("L", "SL")]
lef_files += [os.path.join(platform_dir, "lef", macro + ".lef") for macro in macros]
for file in lef_files:
    if not os.path.isfile(file):
        fail("missing " + file)
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cells()
if len(top) != 1:
    fail("%s gives %d top cells" % (def_file, len(top)))
top = top[0]

# cell layouts
# Each cell that the LEF made is emptied and then filled from the kit's GDS,
# so every cell stays an instance with its drawn layout. Via cells are kept.
gds_files = sorted(glob.glob(os.path.join(platform_dir, "gds", "asap7sc7p5t_28_[LS]*_220121a.gds")))
gds_files = [file for file in gds_files if not file.endswith("_SRAM_220121a.gds")]
if len(gds_files) != 2:
    fail("expected the L and SL cell GDS in %s/gds, found %s" % (platform_dir, gds_files))
masters = set(macros)
for file in gds_files:
    cells = pya.Layout()
    cells.read(file)
    masters.update(cell.name for cell in cells.each_cell())
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and cell.name in masters:
        cell.clear()
for file in gds_files:
    layout.read(file)

# placed cells without a layout
missing = set()
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() and not allow_empty.match(cell.name):
        missing.add(cell.name)
if missing:
    fail("no layout for " + ", ".join(sorted(missing)))

save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
save.select_cell(top.cell_index())
os.makedirs(os.path.dirname(os.path.abspath(out_file)), exist_ok=True)
layout.write(out_file, save)
print("stream: %s, top cell %s, %d cells below it" % (out_file, top.name, len(list(top.each_child_cell()))))
