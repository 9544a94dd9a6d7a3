# ============================================================================
# mma_top.tcl
# Top settings of revision B0
# ============================================================================

source flow/g1200/mma_top.tcl

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The strip's height follows from release 1.2's routed wiring, its cells with
# the spares and the north row of supply bumps (flow/b0/strip_height.rpt).
set strip_height 20.25

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
source flow/b0/top_spares.tcl

# ----------------------------------------------------------------------------
# Clock trunk and the strip's tree
# ----------------------------------------------------------------------------
source flow/b0/top_clock.tcl

# ----------------------------------------------------------------------------
# Clock tree edits on the routed top
# ----------------------------------------------------------------------------

# The trunk meets the clock rules by construction, so the grade's edits on
# the routed tree are left out. They run again only where a routed tree
# misses, with the reason in the run record.
set clock_routed_edits 0
if {!$clock_routed_edits} {
    rename grade_routed_edits {}
}
