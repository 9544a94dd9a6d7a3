# ============================================================================
# power.tcl
# Power of one workload from its activity dump
# ============================================================================

# Environment: POWER_LIBS, POWER_TOP, POWER_NETLISTS (blocks first),
# POWER_TOP_SPEF, POWER_BLOCK_SPEFS (pairs of instance pattern and SPEF),
# POWER_SDC, POWER_VCD, POWER_SCOPE, POWER_STEPS (first and last dump step),
# POWER_DIR.

# ----------------------------------------------------------------------------
# Design and parasitics
# ----------------------------------------------------------------------------
foreach lib $::env(POWER_LIBS) {
    read_liberty $lib
}
foreach netlist $::env(POWER_NETLISTS) {
    read_verilog $netlist
}
link_design $::env(POWER_TOP)

if {$::env(POWER_TOP_SPEF) ne ""} {
    read_spef $::env(POWER_TOP_SPEF)
}
foreach {pattern spef} $::env(POWER_BLOCK_SPEFS) {
    set instances [get_cells $pattern]
    if {[llength $instances] == 0} {
        error "Power: no instance matches $pattern"
    }
    foreach instance $instances {
        read_spef -path [get_full_name $instance] $spef
    }
}
read_sdc $::env(POWER_SDC)

# ----------------------------------------------------------------------------
# Activity of the window
# ----------------------------------------------------------------------------
lassign $::env(POWER_STEPS) first_step last_step
read_vcd -nets -scope $::env(POWER_SCOPE) -begin_time $first_step -end_time $last_step $::env(POWER_VCD)
report_activity_annotation

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_power -digits 4 > $::env(POWER_DIR)/groups.rpt
report_power -instances [get_cells *] -format json -digits 4 > $::env(POWER_DIR)/instances.json
report_power
