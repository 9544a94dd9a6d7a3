# ============================================================================
# route.tcl
# Global and detailed routing, fill and final timing of the tile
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

# Scan enable is free again for the repairs, as after the clock trees.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
set_case_analysis 0 [get_ports scan_en]

estimate_parasitics -global_routing
report_stage_timing groute

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------
detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer M6 \
    -output_drc $::env(BUILD_DIR)/route.drc.rpt

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
filler_placement {DECAP* FILLER*}
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Extracted timing, reports and database
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/final.spef
read_spef -corner ss $::env(BUILD_DIR)/final.spef
read_spef -corner ff $::env(BUILD_DIR)/final.spef
report_stage_timing route
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
save_stage final
