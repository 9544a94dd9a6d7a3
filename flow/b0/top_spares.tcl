# ============================================================================
# top_spares.tcl
# Spare cell clusters of the strip
# ============================================================================

source flow/common/spares.tcl

# Clusters spread evenly along the strip at its mid-height, one about every
# 30 um (12 across the grid's 362 um), over the west port stage's region and
# the strip's fence together. The first cluster stands in the region, and
# its flops join the stage's group (design review RB-9).
set spare_line        {prefix strip pitch 30.0}
set spare_area        {west_stage strip}
set spare_ring_module u_ring

# Bins are a third of the 20.25 um strip, so a cluster takes the middle bin
# at its point or the one above, below or beside it, whichever is least used.
set spare_bin_size 6.75
set spare_search   8.0

# Spare flops join the fence where they stand, like the strip's own cells
# (fence_group_at). The gates are fixed, and the fence does not take fixed
# cells.
set spare_group strip_cells
