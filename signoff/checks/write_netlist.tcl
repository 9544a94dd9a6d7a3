# ============================================================================
# write_netlist.tcl
# Netlist and optional wire estimate of a layout database
# ============================================================================

# Environment: CHECK_DB, CHECK_NETLIST, and for a database that is not yet
# routed CHECK_SPEF with CHECK_LIBS and CHECK_SDC.

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------
set estimate [expr {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""}]

read_db $::env(CHECK_DB)
if {$estimate} {
    foreach lib $::env(CHECK_LIBS) {
        read_liberty $lib
    }
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# Fill, decap and tap cells have no signal pins, so they stay out of the
# netlist that the checks read.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(CHECK_NETLIST)
puts "Netlist written to $::env(CHECK_NETLIST)"

# ----------------------------------------------------------------------------
# Wire estimate of a placed database
# ----------------------------------------------------------------------------
if {$estimate} {
    read_sdc $::env(CHECK_SDC)
    source $::env(KIT_DIR)/setRC.tcl
    estimate_parasitics -placement -spef_file $::env(CHECK_SPEF)
    puts "Placement estimate written to $::env(CHECK_SPEF)"
}
