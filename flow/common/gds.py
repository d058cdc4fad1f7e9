# GDS of a routed block from its DEF and the kit's cell layouts; klayout -rd gives the names

import pya

tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options
config = options.lefdef_config

# LEF paths given whole, since the technology's own count from the DEF's folder
config.lef_files = lefs.split()
config.read_lef_with_def = False

# Each cell's layout comes from the kit's GDS, never from its LEF abstract
config.macro_layout_files = cells.split()
config.macro_resolution_mode = 2
options.lefdef_config = config

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# A cell that the kit's GDS lacks would stay empty in the stream
empty = sorted(cell.name for cell in layout.each_cell()
               if cell.cell_index() != top.cell_index() and cell.is_empty())
if empty:
    raise RuntimeError("gds: cells without a layout: " + " ".join(empty[:10]))

layout.write(out)
print("gds: %s with %d cells, top %s" % (out, layout.cells(), top.name))
