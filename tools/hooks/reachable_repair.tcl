# ============================================================================
# reachable_repair.tcl
# Repair every reachable end with laypnr
# ============================================================================

# laypnr's setup repair takes fewer steps when the worst end looks out of
# reach at the pace of its first steps (RSZ-9960), and names the ends that
# it then leaves (RSZ-9945). On release 1.3.1's top this left the drain's
# paths into the issue stage 38 to 83 ps short at placement.
set_opt_config -close_reachable 1
