# ============================================================================
# global.tcl
# First global placement, scan stitching and timing-driven placement
# ============================================================================

source flow/mma_tile/setup.tcl
open_stage pdn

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
# Scan chains and scan enable
# ----------------------------------------------------------------------------
source flow/common/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Timing-driven placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -density $place_density
estimate_parasitics -placement
report_stage_timing global

# ----------------------------------------------------------------------------
# Stage checks
# ----------------------------------------------------------------------------
source flow/common/stage_checks.tcl
write_stage_checks $::env(BUILD_DIR)/global.checks.rpt

# ----------------------------------------------------------------------------
# Database and netlists
# ----------------------------------------------------------------------------
save_stage global
write_verilog -remove_cells {TAPCELL*} $::env(BUILD_DIR)/global.v

# Equivalence compares the design without its scan outputs, which the RTL
# ties low, so a copy of the netlist goes without those ports.
set block [ord::get_db_block]
foreach port [$block getBTerms] {
    if {[string match {scan_out*} [$port getName]]} {
        odb::dbBTerm_destroy $port
    }
}
write_verilog -remove_cells {TAPCELL*} $::env(BUILD_DIR)/global_eq.v
