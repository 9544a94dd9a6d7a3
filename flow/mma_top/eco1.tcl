# ============================================================================
# eco1.tcl
# ECO 1 on the released routed top
# ============================================================================

source flow/mma_top/setup.tcl
source flow/common/eco_edit.tcl

set build_dir $::env(BUILD_DIR)
set eco_prefix eco1_

set ::clock_tree_built 1
read_top_corners
read_db $::env(ECO_START_DIR)/final.odb
read_constraints $design_sdc
set_top_wire_rc
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

set start [eco_snapshot]
set start_time [clock seconds]

# ----------------------------------------------------------------------------
# Changed cones
# ----------------------------------------------------------------------------
eco_write_cells $build_dir/eco_start_cells.txt
write_verilog $build_dir/eco_start.v
exec $::env(PYTHON_EXE) flow/common/eco_diff.py \
    --old $::env(ECO_START_DIR)/synth.v --new $::env(ECO_NEW_NETLIST) --top $design_name \
    --liberty {*}$::env(SS_LIBS) $tile_lib --synchroniser $synchroniser_module --prefix $eco_prefix \
    --start $build_dir/eco_start.v --db-cells $build_dir/eco_start_cells.txt \
    --edits $build_dir/eco_edits.tcl --report $build_dir/eco_cones.rpt >@ stdout 2>@ stderr
source $build_dir/eco_edits.tcl

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------
global_route -start_incremental
eco_apply
set swept [eco_sweep]

# New logic is placed inside the strip's fence and joins its group.
set eco_region strip
set removed_fill [eco_place [eco_targets]]
set strip_group [[ord::get_db_block] findGroup strip_cells]
foreach inst $eco_new_insts {
    $strip_group addInst $inst
}
set sinks [eco_hook_registers]
eco_stitch
eco_legalise

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set rerouted [eco_route $build_dir]

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules
write_spef $build_dir/eco1_routed.spef
read_spef -corner ss $build_dir/eco1_routed.spef
read_spef -corner ff $build_dir/eco1_routed.spef
report_stage_timing eco1_routed
report_worst_slack -min -digits 1

# The new logic is repaired first with every start cell held, and then the
# whole level as in the released ECO stage, which then finds little to do.
eco_hold_start $start 1
source $::env(LAYOUT_HOOKS)/routed_repair.tcl
eco_hold_start $start 0
source $::env(LAYOUT_HOOKS)/routed_repair.tcl

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
filler_placement -prefix ${eco_prefix}FILLER_ {DECAP* FILLER*}
global_connect
check_placement -verbose

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
save_stage final

# ----------------------------------------------------------------------------
# Lists for the sign-off exceptions
# ----------------------------------------------------------------------------
eco_write_lists $build_dir $start $swept $removed_fill $sinks $rerouted $start_time

# ----------------------------------------------------------------------------
# Extracted timing and reports
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef -corner ss $build_dir/final.spef
read_spef -corner ff $build_dir/final.spef
report_stage_timing final
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
