# ============================================================================
# mma_top.tcl
# Top settings of speed grade 1200
# ============================================================================

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The strip's worst paths start at scan flops of the smallest size, whose
# output edge takes 115 to 140 ps into 5 to 9 fF. The repairs may size these
# flops up and swap their threshold, among the kit's four scan flop sizes.
set repair_flop_cells {}
foreach size {1 2 3 4} {
    foreach vt {L R SL} {
        lappend repair_flop_cells SDFHx${size}_ASAP7_75t_$vt
    }
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# The strip's clock gates drive 130 to 340 registers through two or three
# levels of the tree, so a gate's clock pin arrives up to 215 ps ahead of
# the registers that feed its enable. Leaves of up to 32 registers within
# 40 um take one level out under each gate.
set clock_cluster_size     32
set clock_cluster_diameter 40

# ----------------------------------------------------------------------------
# Clock tree edits on the routed top
# ----------------------------------------------------------------------------

# The tree builder's root buffer drives two branches: the strip with tile
# row 0, 40 um away, and tile rows 1 to 3, 178 um away. On that long net the
# first buffer of rows 1 to 3 sees 96.2 ps of slew at SS (limit 83.3), and
# the strip's registers arrive 28.3 ps before the tiles' mean, with tile
# row 0 at 343 ps the earliest register of all (run G7). Two gated subtrees
# of the replay buffer each drive four buffers across 175 to 199 um of the
# strip from one net, and their far ends see 83.0 to 88.8 ps.
#
# The edits, on the routed database ahead of the repair on extracted wires:
# every tree buffer whose input slew exceeds clock_eco_max_slew at some
# corner gets a repeater midway from its driver, and the branch of the root
# that drives the strip gets the delay cells ahead of it, so that the strip
# and row 0 come later by their delay while rows 1 to 3 keep theirs.
set clock_eco_clock       clk
set clock_eco_repeater    BUFx12f_ASAP7_75t_L
set clock_eco_max_slew    80
set clock_eco_delay_cells {BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_L}

proc clock_eco_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

proc clock_eco_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    error "Clock edits: [$inst getName] drives no net"
}

proc clock_eco_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Whether a net of the tree reaches a strip register (no tile pin counts)
proc clock_eco_reaches_strip {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        if {[regexp {^(BUF|ICG)} [$master getName]]} {
            if {[clock_eco_reaches_strip [clock_eco_output $inst]]} {
                return 1
            }
        } else {
            return 1
        }
    }
    return 0
}

# Nets of a clock's tree, through its buffers and gates
proc clock_eco_tree_nets {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {^(BUF|ICG)} [[$inst getMaster] getName]]} {
            lappend nets {*}[clock_eco_tree_nets [clock_eco_output $inst]]
        }
    }
    return $nets
}

proc clock_eco_pin {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc grade_clock_eco {} {
    set block [ord::get_db_block]

    # Slews of the routed tree, on its extracted wires
    extract_parasitics -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules
    write_spef $::env(BUILD_DIR)/edits.spef
    read_spef -corner ss $::env(BUILD_DIR)/edits.spef
    read_spef -corner ff $::env(BUILD_DIR)/edits.spef

    set repeats {}
    foreach net [clock_eco_tree_nets [$block findNet $::clock_eco_clock]] {
        set driver [clock_eco_driver $net]
        if {$driver eq ""} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || ![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
                continue
            }
            set pin [clock_eco_pin $iterm]
            set slew [get_property [get_pins $pin] slew_max]
            if {$slew > $::clock_eco_max_slew} {
                lappend repeats [list $iterm $slew $driver]
            }
        }
    }

    # The root's branch to the strip, before any edit
    set port_net [$block findNet $::clock_eco_clock]
    set roots {}
    foreach iterm [$port_net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
            lappend roots [$iterm getInst]
        }
    }
    if {[llength $roots] != 1} {
        error "Clock edits: [llength $roots] root buffers on $::clock_eco_clock"
    }
    set root_net [clock_eco_output [lindex $roots 0]]
    set strip_pins {}
    foreach iterm [$root_net getITerms] {
        if {![$iterm isOutputSignal] && [clock_eco_reaches_strip [clock_eco_output [$iterm getInst]]]} {
            lappend strip_pins $iterm
        }
    }
    if {[llength $strip_pins] != 1} {
        error "Clock edits: [llength $strip_pins] branches of the root reach the strip"
    }

    set new_cells {}
    set changed_nets {}
    foreach repeat $repeats {
        lassign $repeat iterm slew driver
        set pin [clock_eco_pin $iterm]
        set load [$iterm getInst]
        set net [$iterm getNet]
        lassign [clock_eco_center $driver] driver_x driver_y
        lassign [clock_eco_center $load] load_x load_y
        set cell [insert_buffer -buffer_cell $::clock_eco_repeater -load_pins [list $pin] \
            -location [list [expr {($driver_x + $load_x) / 2}] [expr {($driver_y + $load_y) / 2}]] \
            -buffer_name clkeco_repeat -net_name clkeco_repeat]
        puts [format "Clock edits: repeater %s for %s (%.1f ps, %.1f um from %s)" [get_full_name $cell] $pin \
            $slew [expr {abs($load_x - $driver_x) + abs($load_y - $driver_y)}] [$driver getName]]
        lappend new_cells [list $cell [$net getNonDefaultRule]]
        lappend changed_nets $net
    }
    set iterm [lindex $strip_pins 0]
    set net [$iterm getNet]
    lappend changed_nets $net
    set pin [clock_eco_pin $iterm]
    lassign [clock_eco_center [$iterm getInst]] load_x load_y
    foreach master $::clock_eco_delay_cells {
        set cell [insert_buffer -buffer_cell $master -load_pins [list $pin] \
            -location [list $load_x $load_y] -buffer_name clkeco_delay -net_name clkeco_delay]
        puts [format "Clock edits: delay cell %s ahead of %s" [get_full_name $cell] $pin]
        lappend new_cells [list $cell [$net getNonDefaultRule]]
        set pin "[get_full_name $cell]/A"
    }

    # The new nets take the type and rule of the nets they were cut from, and
    # every net whose pins changed loses its wire.
    set cells {}
    foreach entry $new_cells {
        lassign $entry cell rule
        set inst [$block findInst [get_full_name $cell]]
        set net [clock_eco_output $inst]
        $net setSigType CLOCK
        if {$rule ne "NULL"} {
            $net setNonDefaultRule $rule
        }
        lappend changed_nets $net
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend changed_nets [$iterm getNet]
            }
        }
        lappend cells $cell
    }
    set new_cells $cells
    return [list $new_cells [lsort -unique $changed_nets]]
}

# Places the new cells with every other cell held, and routes the nets whose
# pins changed, with the routed stage's layers.
proc grade_routed_edits {} {
    set block [ord::get_db_block]
    global_route -start_incremental
    lassign [grade_clock_eco] new_cells changed_nets
    join_strip_fence

    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    foreach cell $new_cells {
        [$block findInst [get_full_name $cell]] setPlacementStatus PLACED
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    foreach cell $new_cells {
        set inst [$block findInst [get_full_name $cell]]
        puts [format "Clock edits: %s %s at (%.1f, %.1f)" [$inst getName] [[$inst getMaster] getName] \
            {*}[clock_eco_center $inst]]
    }

    foreach net $changed_nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental -congestion_report_file $::env(BUILD_DIR)/eco.congestion.rpt
    detailed_route \
        -bottom_routing_layer $::route_bottom_layer \
        -top_routing_layer $::route_top_layer \
        -output_drc $::env(BUILD_DIR)/eco.drc.rpt
}
