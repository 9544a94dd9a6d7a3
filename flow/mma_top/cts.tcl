# ============================================================================
# cts.tcl
# Top clock trees, timing and hold repair
# ============================================================================

source flow/mma_top/setup.tcl
open_top_stage placed both
if {[info exists repair_reachable_ends] && $repair_reachable_ends} {
    source $::env(LAYOUT_HOOKS)/reachable_repair.tcl
}

# Clock wires are estimated on M5, where most of the trees run, and not with
# the kit's mean clock wire, which is over twice as resistive.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# The tiles' clock pins are macro sinks of their own tree, which the builder
# delays by the tile's inner latency (clock tree path arcs of its Liberty),
# so that strip and tile registers see the same mean arrival.
source $::env(LAYOUT_HOOKS)/clock_tree.tcl
if {[llength [info procs build_top_clock]]} {
    build_top_clock
} else {
    clock_tree_synthesis \
        -root_buf $clock_root_buffer \
        -buf_list $clock_buffers \
        -sink_clustering_size $clock_cluster_size \
        -sink_clustering_max_diameter $clock_cluster_diameter \
        {*}$clock_tree_options
}

# Port budgets count from the mean arrival of the built tree from here on.
set ::clock_tree_built 1
estimate_parasitics -placement
count_budgets_from_wires

# Chains walk leaf by leaf, so that a shift path sees no skew of the tree.
estimate_parasitics -placement
source flow/common/scan_reorder.tcl
estimate_parasitics -placement
repair_design -slew_margin $slew_margin

join_strip_fence
detailed_placement
estimate_parasitics -placement
report_clock_balance cts_balance

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Scan enable is left free, so that the shift paths between the top's own
# flops get their hold repair with the functional paths.
free_scan_enable
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
join_strip_fence
detailed_placement
check_placement -verbose
hold_scan_enable

# ----------------------------------------------------------------------------
# Reports and database
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_stage_timing cts
report_corner_slacks cts
report_design_area
save_stage cts
