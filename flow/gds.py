import glob
import os

import pya

platform = os.environ["PLATFORM_DIR"]

# LAYER MAP AND VIEWS
# LEF paths are given whole: the technology file counts its own from the DEF's
# folder, and a DEF read from elsewhere would lose its vias.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + sorted(
    glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))
) + [os.path.join(platform, "lef", name + ".lef") for name in ("fakeram7_256x256", "fakeram_256x128", "fakeram_256x64")]
lefdef.macro_resolution_mode = 1    # LEF abstracts stand until the GDS replaces them

# DESIGN
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
used = {layout.cell(index).name for index in top.called_cells()}
standard = sorted(name for name in used if "_ASAP7_75t_" in name)
blocks = sorted(name for name in used if name.startswith("fakeram"))

# CELL LAYOUTS
# Vias stay as the DEF reader drew them. Every standard cell takes its layout
# from the library, and one without a layout stops the merge.
library = pya.Layout()
for gds in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
    library.read(gds)

missing = [name for name in standard if library.cell(name) is None]
if missing:
    raise RuntimeError("gds: no layout for " + " ".join(missing))
for name in standard:
    source = library.cell(name)
    target = layout.cell(name)
    target.clear()
    mapping = pya.CellMapping()
    mapping.for_single_cell(layout, target.cell_index(), library, source.cell_index())
    target.copy_tree_shapes(source, mapping)

# The fakeram macros ship no layout. They stay as empty cells, black boxes for
# the decks.
for name in blocks:
    layout.cell(name).clear()

save = pya.SaveLayoutOptions()
save.select_cell(top.cell_index())
layout.write(gds_file, save)
print("gds: %s, %d cell layouts from the library, %d empty macros (%s)" % (
    gds_file, len(standard), len(blocks), " ".join(blocks)))
