# ============================================================================
# route.tcl
# Global and detailed routing of the tile
# ============================================================================

source flow/mma_tile/setup.tcl

# Port budgets count from the built tree.
set ::clock_tree_built 1
open_stage cts both

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

# ----------------------------------------------------------------------------
# Global routing and repair
# ----------------------------------------------------------------------------
global_route -congestion_iterations 50 -congestion_report_file $::env(BUILD_DIR)/route.congestion.rpt

estimate_parasitics -global_routing
count_budgets_from_wires

# Scan enable is free again for the repairs, as after the clock trees.
free_scan_enable
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
hold_scan_enable

estimate_parasitics -global_routing
report_stage_timing groute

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
