# ============================================================================
# boundary.tcl
# Port timing of the top from its model or flat
# ============================================================================

set side   $::env(HANDOFF_SIDE)
set corner $::env(HANDOFF_CORNER)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}

if {$side eq "model"} {
    # The model is instantiated in a shell with the top's own ports, taken
    # from the header of the top's netlist.
    read_liberty $::env(HANDOFF_TOP_LIB)
    set netlist [open $::env(HANDOFF_TOP_NETLIST) r]
    set declarations {}
    set names {}
    while {[gets $netlist line] >= 0} {
        if {[regexp {^\s*(input|output|inout)\s+(\[[0-9]+:[0-9]+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
            lappend declarations " $direction $range$name;"
            lappend names $name
        } elseif {[regexp {^\s*(wire|[A-Za-z]\w*\s+\S+\s*\()} $line] && [llength $names] > 0} {
            break
        }
    }
    close $netlist
    if {[llength $names] == 0} {
        error "no ports in $::env(HANDOFF_TOP_NETLIST)"
    }
    set shell [open $::env(HANDOFF_SHELL) w]
    puts $shell "module mma_top_shell ([join $names {, }]);"
    puts $shell [join $declarations "\n"]
    puts $shell " mma_top u_top ([join [lmap name $names { string cat . $name ( $name ) }] {, }]);"
    puts $shell "endmodule"
    close $shell
    read_verilog $::env(HANDOFF_SHELL)
    link_design mma_top_shell
} else {
    read_verilog $::env(HANDOFF_TILE_NETLIST)
    read_verilog $::env(HANDOFF_TOP_NETLIST)
    link_design mma_top
    read_spef $::env(TOP_SPEF)
    set tiles [get_cells u_tile_*]
    if {[llength $tiles] != 16} {
        error "flat top has [llength $tiles] tiles, not 16"
    }
    foreach tile $tiles {
        read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
    }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Both sides read the SDC that the model was written from, with the port
# delays counted from the clock port. Uncertainty is taken out, so that the
# figures are those of the layout alone.
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
set_clock_uncertainty 0 [all_clocks]

set groups {
    op_*   {clk      {op_valid op_data[*] op_ready}}
    opnd_* {clk      {opnd_*}}
    rd_*   {clk      {rd_*}}
    err_*  {clk      {err_*}}
    ring_* {ring_clk {ring_in ring_shift ring_update ring_capture ring_out}}
}

dict for {group entry} $groups {
    lassign $entry clock patterns
    set inputs [get_ports -quiet $patterns -filter "direction == input"]
    set outputs [get_ports -quiet $patterns -filter "direction == output"]
    if {[llength $inputs] > 0} {
        set_input_delay 0 -clock $clock $inputs
    }
    if {[llength $outputs] > 0} {
        set_output_delay 0 -clock $clock $outputs
    }
}

# ----------------------------------------------------------------------------
# Figures at each port
# ----------------------------------------------------------------------------

# Inputs: setup as the time before the next capturing edge at the clock port
# by which data must arrive, hold as the time after the edge that it must
# stay. Outputs: latest and earliest change after the launching edge.
proc figure {value} {
    if {abs($value) > 1.0e6} {
        return none
    }
    format %.2f $value
}

set table [open $::env(HANDOFF_TABLE) w]
puts $table "# side $side corner $corner"
dict for {group entry} $groups {
    lassign $entry clock patterns
    set period [get_property [get_clocks $clock] period]
    foreach port [get_ports $patterns] {
        set name [get_full_name $port]
        set direction [get_property $port direction]
        set late [get_property $port slack_max]
        set early [get_property $port slack_min]
        if {$direction eq "input"} {
            set first [figure [expr {$period - $late}]]
            set second [figure [expr {-$early}]]
        } else {
            set first [figure [expr {$period - $late}]]
            set second [figure $early]
        }
        puts $table [format "%-20s %-7s %-6s %10s %10s" $name $group $direction $first $second]
    }
}
close $table
