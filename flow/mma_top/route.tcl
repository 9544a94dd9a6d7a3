# ============================================================================
# route.tcl
# Global and detailed routing, fill and final timing of the top
# ============================================================================

source flow/mma_top/setup.tcl

# Port budgets count from the built tree.
set ::clock_tree_built 1
open_top_stage cts both
set_propagated_clock [all_clocks]
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# ----------------------------------------------------------------------------
# Global routing and repair
# ----------------------------------------------------------------------------
global_route -congestion_iterations 50 -congestion_report_file $::env(BUILD_DIR)/route.congestion.rpt

# Scan enable is free again for the repairs, as after the clock trees.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
join_strip_fence
detailed_placement
global_route -end_incremental -congestion_report_file $::env(BUILD_DIR)/route.congestion_incremental.rpt
set_case_analysis 0 [get_ports scan_en]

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
# Repair on extracted wires
# ----------------------------------------------------------------------------

# Extraction reads hold at the fast corner a few ps worse than the global
# routes did, on scan paths between neighbouring flops of the packed strip,
# so hold and setup are repaired once more on the routed wires.
source $::env(LAYOUT_HOOKS)/routed_repair.tcl

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
filler_placement {DECAP* FILLER*}
global_connect
check_placement -verbose

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
save_stage final

# ----------------------------------------------------------------------------
# Extracted timing and reports
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/final.spef
read_spef -corner ss $::env(BUILD_DIR)/final.spef
read_spef -corner ff $::env(BUILD_DIR)/final.spef
report_stage_timing route
report_corner_slacks route
report_clock_balance route_balance
report_check_types -max_slew -max_capacitance -max_fanout -violators
