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
set checks [open $::env(BUILD_DIR)/global.checks.rpt w]

proc record_check {channel name failures detail} {
    set verdict [expr {$failures == 0 ? "PASS" : "FAIL"}]
    puts $channel [format "%-4s  %-24s %s" $verdict $name $detail]
}

# Unconstrained endpoints in the functional mode
with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
set unconstrained 0
regexp {There are (\d+) unconstrained endpoints} $text -> unconstrained
record_check $checks unconstrained_endpoints $unconstrained "$unconstrained endpoints"
if {$unconstrained} {
    puts $text
}

# Clocks on every register and no combinational loop
with_output_to_variable text { check_setup -verbose -no_clock -loops -multiple_clock }
set problems [regexp -all {Warning:} $text]
record_check $checks clocks_and_loops $problems [string trim $text]

# Supply pins without a net
set unpowered 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
            incr unpowered
        }
    }
}
record_check $checks supply_pins $unpowered "$unpowered supply pins without a net"

close $checks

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
