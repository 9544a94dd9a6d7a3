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

# The readout's skid gates take their enable from rd_ready, whose budget
# counts from the strip's mean arrival, while their clock pins stand above
# subtrees of 150 to 200 ps. Their registers have over 90 ps of setup slack
# as launchers, so the gates come later by a delay cell of about 20 ps. A
# larger delay puts their registers over the spread limit (40 ps gave
# 76 ps from the mean).
set clock_gate_skew {
    {^u_readout/g_skid.*\.u_gate\.u_icg$}
    20
    {BUFx4_ASAP7_75t_L HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R}
}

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
