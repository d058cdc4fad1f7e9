# GDS of the routed top from its DEF, the kit's cell layouts and the tile's GDS; klayout -rd gives the names

import fnmatch
import pya

tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options
config = options.lefdef_config

# LEF paths given whole, since the technology's own count from the DEF's folder
config.lef_files = lefs.split()
config.read_lef_with_def = False

# Cells and the tile take their layout from GDS, never from a LEF abstract
config.macro_layout_files = layouts.split()
config.macro_resolution_mode = 2
options.lefdef_config = config

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Only the kit's fake SRAMs may stay empty, as they have no layout at all
empty = sorted(cell.name for cell in layout.each_cell()
               if cell.cell_index() != top.cell_index() and cell.is_empty())
missing = [name for name in empty if not fnmatch.fnmatch(name, allow_empty)]
if missing:
    raise RuntimeError("gds: cells without a layout: " + " ".join(missing[:10]))

layout.write(out)
print("gds: %s with %d cells, top %s, empty %s" % (out, layout.cells(), top.name, " ".join(empty) or "none"))
