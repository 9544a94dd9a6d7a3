# ============================================================================
# mma_top.tcl
# Top settings of speed grade 1200
# ============================================================================

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The strip's worst paths start at scan flops of the smallest size, whose
# output edge takes 115 to 140 ps into 5 to 9 fF. The repairs may size these
# flops up and swap their threshold, among the kit's four scan flop sizes.
set repair_flop_cells {}
foreach size {1 2 3 4} {
    foreach vt {L R SL} {
        lappend repair_flop_cells SDFHx${size}_ASAP7_75t_$vt
    }
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# The strip's clock gates drive 130 to 340 registers through two or three
# levels of the tree, so a gate's clock pin arrives up to 215 ps ahead of
# the registers that feed its enable. Leaves of up to 32 registers within
# 40 um take one level out under each gate.
set clock_cluster_size     32
set clock_cluster_diameter 40
