# ============================================================================
# eco.tcl
# Last repairs on the routed tile, fill and final timing
# ============================================================================

source flow/mma_tile/setup.tcl

set ::clock_tree_built 1
open_stage routed both
set_propagated_clock [all_clocks]
source $::env(KIT_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Extracted timing before the repair
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules
count_budgets_from_wires
report_stage_timing routed

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------

# Setup, hold and slew are repaired on the extracted wires, each change
# routed incrementally, in rounds that are undone when they lose a check
# that was met.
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
count_budgets_from_wires
report_stage_timing route
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
