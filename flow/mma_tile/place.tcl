# ============================================================================
# place.tcl
# Design repair and detailed placement of the tile
# ============================================================================

source flow/mma_tile/setup.tcl
open_stage global

set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Port buffers and repair
# ----------------------------------------------------------------------------

# Every switching port gets a buffer of its own, so that the top sees one
# known load and drive at each pin. The buffering skips a constant input, so
# scan enable is freed first where the shift mode times it.
if {$scan_enable_timed} {
    free_scan_enable
}
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# Scan enable is free for the repair, so that its tree is held to the slew
# and load limits too.
free_scan_enable
estimate_parasitics -placement
repair_design
hold_scan_enable

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports and database
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_stage_timing placed
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
save_stage placed
