# ============================================================================
# netlist.tcl
# Final netlist of one routed level
# ============================================================================

read_db $::env(HANDOFF_DB)

# Fill, decap and tap cells carry no signal and stay out of the netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST)
