# ============================================================================
# global.tcl
# Global placement of the strip and scan stitching
# ============================================================================

source flow/mma_top/setup.tcl

read_top_views
read_db $::env(BUILD_DIR)/floorplan.odb
read_constraints $design_sdc
set_top_wire_rc

set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Placement for the chain order
# ----------------------------------------------------------------------------
global_placement -density $place_density -skip_io

# ----------------------------------------------------------------------------
# Spare cells, where the revision has them
# ----------------------------------------------------------------------------

# The spare scan flops are stitched into the chains with the others.
if {[llength [info procs insert_spare_cells]]} {
    insert_spare_cells
}

# ----------------------------------------------------------------------------
# Scan chains of the top's own flops, and scan enable
# ----------------------------------------------------------------------------
source flow/common/scan_stitch.tcl
join_strip_fence

# ----------------------------------------------------------------------------
# Timing-driven placement
# ----------------------------------------------------------------------------

# The placer's own buffers would join no group, so they would stand outside
# the fence even on the strip's nets. Repair buffers the nets after placement
# instead.
set timing_options {}
if {[info exists timing_driven_nets]} {
    lappend timing_options -timing_driven_nets_percentage $timing_driven_nets
}
global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0 {*}$timing_options
estimate_parasitics -placement
report_stage_timing global

# ----------------------------------------------------------------------------
# Stage checks
# ----------------------------------------------------------------------------
source flow/common/stage_checks.tcl
write_stage_checks $::env(BUILD_DIR)/global.checks.rpt

# ----------------------------------------------------------------------------
# Database and netlist
# ----------------------------------------------------------------------------
save_stage global
write_verilog -remove_cells {TAPCELL*} $::env(BUILD_DIR)/global.v
