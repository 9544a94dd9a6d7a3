# ============================================================================
# cts.tcl
# Clock trees, timing and hold repair of the tile
# ============================================================================

source flow/mma_tile/setup.tcl
open_stage placed both

set_routing_layers -signal $signal_layers -clock $clock_layers

# Clock wires are estimated on M5, where the trees are routed, and not with
# the kit's mean clock wire, which is over twice as resistive.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
clock_tree_synthesis \
    -root_buf $clock_root_buffer \
    -buf_list $clock_buffers \
    -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter

# Port budgets count from the mean arrival of the built tree from here on.
set ::clock_tree_built 1
estimate_parasitics -placement
count_budgets_from_wires

# Scan enable is left free for the repairs, so that the shift paths from
# scan output to scan input get their hold repair with the functional paths.
free_scan_enable

estimate_parasitics -placement
report_clock_skew
detailed_placement

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports and database
# ----------------------------------------------------------------------------

# Reports time the functional mode again, with scan shift held off.
hold_scan_enable
estimate_parasitics -placement
report_stage_timing cts
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_clock_skew
report_design_area
save_stage cts
