# ============================================================================
# sdc_check.tcl
# Read a standalone mode SDC on the routed top
# ============================================================================

source flow/common/setup.tcl

set sdc_file $::env(HANDOFF_SDC)

read_kit $::env(SS_LIBS)
read_lef $::env(TILE_LEF)
read_liberty $::env(TILE_LIB)
read_db $::env(TOP_DB)
read_spef $::env(TOP_SPEF)
read_sdc $sdc_file

# ----------------------------------------------------------------------------
# Standalone
# ----------------------------------------------------------------------------
if {[info commands at_mean_arrival] ne ""} {
    error "$sdc_file: the sign-off helper was loaded"
}

set sdc [open $sdc_file r]
set text [read $sdc]
close $sdc
set references [regexp -all -inline {get_pins \{([^\}]+)\}} $text]
if {[llength $references] == 0} {
    error "$sdc_file: no reference register"
}
foreach {-> pattern} $references {
    if {[llength [get_pins -quiet $pattern]] != 1} {
        error "$sdc_file: $pattern names [llength [get_pins -quiet $pattern]] pins, not one"
    }
}

# ----------------------------------------------------------------------------
# Same slack as the source
# ----------------------------------------------------------------------------
if {![regexp {setup WNS (-?[0-9.]+) ps and hold WNS (-?[0-9.]+) ps} $text -> source_setup source_hold]} {
    error "$sdc_file: no slack of the source"
}
set setup_wns [sta::worst_slack -max]
set hold_wns  [sta::worst_slack -min]
puts [format "%s: setup WNS %.2f ps (source %.2f), hold WNS %.2f ps (source %.2f)" \
    [file tail $sdc_file] $setup_wns $source_setup $hold_wns $source_hold]
if {abs($setup_wns - $source_setup) > 0.01 || abs($hold_wns - $source_hold) > 0.01} {
    error "$sdc_file: times the top otherwise than its source"
}
