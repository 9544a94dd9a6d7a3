# ============================================================================
# route.tcl
# Global and detailed routing of the top
# ============================================================================

source flow/mma_top/setup.tcl

# Port budgets count from the built tree.
set ::clock_tree_built 1
open_top_stage cts both
if {[info exists repair_reachable_ends] && $repair_reachable_ends} {
    source $::env(LAYOUT_HOOKS)/reachable_repair.tcl
}
set_propagated_clock [all_clocks]
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# ----------------------------------------------------------------------------
# Global routing and repair
# ----------------------------------------------------------------------------
global_route -congestion_iterations 50 -congestion_report_file $::env(BUILD_DIR)/route.congestion.rpt

estimate_parasitics -global_routing
count_budgets_from_wires

# Scan enable is free again for the setup repair, as after the clock trees.
free_scan_enable
global_route -start_incremental
repair_timing -setup -setup_margin $groute_setup_margin
join_strip_fence
detailed_placement
global_route -end_incremental -congestion_report_file $::env(BUILD_DIR)/route.congestion_incremental.rpt
hold_scan_enable

estimate_parasitics -global_routing
report_stage_timing groute
report_corner_slacks groute

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------
detailed_route \
    -bottom_routing_layer $route_bottom_layer \
    -top_routing_layer $route_top_layer \
    -output_drc $::env(BUILD_DIR)/route.drc.rpt

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------
save_stage routed
