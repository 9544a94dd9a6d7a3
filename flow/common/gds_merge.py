# ============================================================================
# gds_merge.py
# Routed DEF and cell layouts merged into one GDS
# ============================================================================

# Run by KLayout: klayout -zz -rd def_file=.. -rd gds_file=.. -rd lef_files=..
# -rd cell_gds=.. -rd tech_file=.. -r gds_merge.py (lists parted by spaces).

import sys

import pya

# ----------------------------------------------------------------------------
# Reader settings from the kit's technology
# ----------------------------------------------------------------------------
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lef_files.split()
lefdef.macro_layout_files = cell_gds.split()
lefdef.read_lef_with_def = False

# ----------------------------------------------------------------------------
# Merge
# ----------------------------------------------------------------------------
layout = pya.Layout()
layout.read(def_file, options)

# A cell that kept only its abstract would leave holes in the layout.
ghosts = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell()]
if ghosts:
    print("gds_merge: cells without a layout: " + " ".join(sorted(ghosts)[:20]))
    sys.exit(1)

top = layout.top_cell()
print("gds_merge: top %s, %d cells" % (top.name, layout.cells()))
layout.write(gds_file)
