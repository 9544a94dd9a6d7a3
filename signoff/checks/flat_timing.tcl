# ============================================================================
# flat_timing.tcl
# Timing across the hierarchy at one corner and mode
# ============================================================================

# Environment: FLAT_LIBS, FLAT_TOP, FLAT_NETLISTS (blocks first, top last),
# FLAT_TOP_SPEF, FLAT_BLOCK_SPEFS (pairs of instance pattern and SPEF), FLAT_SDC,
# FLAT_LABEL, FLAT_REPORT.

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
    read_verilog $netlist
}
link_design $::env(FLAT_TOP)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
if {$::env(FLAT_TOP_SPEF) ne ""} {
    read_spef $::env(FLAT_TOP_SPEF)
}

# Each copy of a block gets the block's own SPEF under its instance.
set block_count 0
foreach {pattern spef} $::env(FLAT_BLOCK_SPEFS) {
    set instances [get_cells $pattern]
    if {[llength $instances] == 0} {
        error "Flat timing: no instance matches $pattern"
    }
    foreach instance $instances {
        read_spef -path [get_full_name $instance] $spef
        incr block_count
    }
}
puts "Flat timing: $block_count block instances with their own parasitics"

# ----------------------------------------------------------------------------
# Constraints and results
# ----------------------------------------------------------------------------
# Both levels are routed, so the clocks propagate through both trees and
# the port budgets count from the built tree.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

report_checks -path_delay max -group_path_count 3 -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
check_setup -unconstrained_endpoints

# Paths that the level names, each through its pins, with the worst slack
set named {}
if {[info exists ::env(FLAT_NAMED)]} {
    foreach pattern $::env(FLAT_NAMED) {
        set pins [get_pins $pattern]
        if {[llength $pins] == 0} {
            error "Flat timing: no pin matches $pattern"
        }
        report_checks -path_delay max -through $pins -format full_clock_expanded -digits 1
        set path [lindex [find_timing_paths -path_delay max -through $pins] 0]
        lappend named [format "NAMED %s start %s end %s slack %s" $pattern \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
            [get_property $path slack]]
    }
}

set report [open $::env(FLAT_REPORT) w]
puts $report [format "RESULT %s setup_wns %.2f setup_tns %.2f hold_wns %.2f hold_tns %.2f units_s %g" \
    $::env(FLAT_LABEL) \
    [sta::worst_slack -max] [sta::total_negative_slack -max] \
    [sta::worst_slack -min] [sta::total_negative_slack -min] \
    [sta::unit_scale time]]
foreach line $named {
    puts $report $line
}
close $report
