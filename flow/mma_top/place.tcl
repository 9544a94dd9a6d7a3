# ============================================================================
# place.tcl
# Port buffers, repair and detailed placement of the strip
# ============================================================================

source flow/mma_top/setup.tcl

read_top_views
read_db $::env(BUILD_DIR)/global.odb
if {[info exists repair_reachable_ends] && $repair_reachable_ends} {
    source $::env(LAYOUT_HOOKS)/reachable_repair.tcl
}
read_constraints $design_sdc
set_top_wire_rc

set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Channels open to repeaters
# ----------------------------------------------------------------------------

# A soft blockage over the channels stops any later global placement and
# lets the legaliser put repeaters in.
set block [ord::get_db_block]
set die [$block getDieArea]
set strip_bottom [[lindex [[$block findRegion strip] getBoundaries] 0] yMin]
set channels [odb::dbBlockage_create $block [$die xMin] [$die yMin] [$die xMax] $strip_bottom]
$channels setSoft

# ----------------------------------------------------------------------------
# Port buffers and repair
# ----------------------------------------------------------------------------

# Every switching port gets a buffer of its own, which later repairs keep, so
# that the outside sees one known load and drive at each pin.
source $::env(LAYOUT_HOOKS)/port_buffers.tcl
buffer_ports -inputs -outputs -buffer_cell $port_buffer

estimate_parasitics -placement
repair_design

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------
join_strip_fence
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# The distribution registers drive wires of some 300 um to the south tile
# row, which the electrical repair buffers for slew alone, so setup is
# repaired here already rather than after the tree.
estimate_parasitics -placement
repair_timing -setup
join_strip_fence
detailed_placement
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Reports and database
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_stage_timing placed
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
save_stage placed
