# ============================================================================
# mma_tile.tcl
# Tile settings of revision B0
# ============================================================================

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
source flow/common/spares.tcl

# Each cluster stands at the centroid of one module's cells after the first
# global placement: one in each cell's region, one beside the ring segment
# and one beside the checkpoint store.
set spare_clusters {
    cell_0_0  g_row[0].g_col[0].u_cell
    cell_0_1  g_row[0].g_col[1].u_cell
    cell_0_2  g_row[0].g_col[2].u_cell
    cell_0_3  g_row[0].g_col[3].u_cell
    cell_1_0  g_row[1].g_col[0].u_cell
    cell_1_1  g_row[1].g_col[1].u_cell
    cell_1_2  g_row[1].g_col[2].u_cell
    cell_1_3  g_row[1].g_col[3].u_cell
    cell_2_0  g_row[2].g_col[0].u_cell
    cell_2_1  g_row[2].g_col[1].u_cell
    cell_2_2  g_row[2].g_col[2].u_cell
    cell_2_3  g_row[2].g_col[3].u_cell
    cell_3_0  g_row[3].g_col[0].u_cell
    cell_3_1  g_row[3].g_col[1].u_cell
    cell_3_2  g_row[3].g_col[2].u_cell
    cell_3_3  g_row[3].g_col[3].u_cell
    ring      u_ring
    ckpt      u_ckpt
}
set spare_ring_module u_ring

# A cluster takes the least used 4 um bin within 5 um of its point, so
# that it lands beside the cones of its region and not inside them.
set spare_area     core
set spare_bin_size 4.0
set spare_search   5.0

# The cells' centroids leave the tile's edges and corners without a
# cluster, and the timing-driven placement moves registers after the
# clusters are placed: the ring reset register went to the south-west
# corner beside its load, 23.8 um from the nearest cluster (run N42, check
# limit 20 um), where the first placement had left it within reach. So
# clusters are added until every point of the core, on a 1 um grid, lies
# within 18 um of a placed cluster, wherever a register ends up.
set spare_reach       18.0
set spare_reach_grid  1.0
set spare_reach_limit 10

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

# The shift mode of release 1.3.2 times scan enable into every scan flop and
# gate test input. Its port gets a buffer, and the repairs see its earliest
# arrival: the first routed tile missed hold by 33 ps at SS from scan_en into
# two accumulator flops of cell (3, 0), whose gated clock comes late.
set scan_enable_timed 1
