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

# Release 1.3 gave each of the readout's skid gates a delay cell of about
# 20 ps, which paid for rd_ready's 206 um run to them and kept their
# registers the latest of the die. With the west port stage next to the
# pins the run is a few tens of um, so release 1.3.1 drops it (plan section
# 12.5, design review RB-10).

# ----------------------------------------------------------------------------
# West port stage
# ----------------------------------------------------------------------------
source flow/b0/west_stage.tcl

# With the stage at the west end, the error collector, drain control and
# retry sequencer follow it, and the drain's paths from the correction
# registers of tile column 3 into the issue stage and the tile enables
# cross the strip twice. The setup repairs of placement, tree and global
# route stopped early on them as out of reach (38 to 83 ps short at
# placement) and must close every end that can meet.
set repair_reachable_ends 1

# The timing-driven placement weights nets from the endpoints nearest the
# worst slack, and with unbuffered wires the distribution's 300 um nets to
# the south tiles fill the usual 10%. The drain's paths then got no weight
# (placed -5.5 ps, tree stage -32.2 ps in runs Q6 and Q7). Weighting from 30%
# of the endpoints takes them in (+12.8 and -19.5 ps, run Q9).
set timing_driven_nets 30

# The strip and the stage's region fence every row of the strip, so the scan
# enable buffers, unplaced when the chains are stitched, went to the
# channels: 60 leaf nets crossed the channel between tile columns 1 and 2,
# where 816 nets then needed 788 tracks at global route. Each buffer is put
# at the centre of its loads and joins their fence.
set enable_buffers_at_loads 1

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

# The shift mode of release 1.3.2 times scan enable into every scan flop and
# gate test input. The top's own flops meet its hold through the enable
# tree's delay (sign-off of runs N33 and N35), so the repairs give it no
# arrival here. With one (run N34), the repair on extracted wires undid
# its later rounds and left hold at -1.2 ps at sign-off.
set scan_enable_timed 0

# ----------------------------------------------------------------------------
# Edits on the routed top
# ----------------------------------------------------------------------------

# The repair on extracted wires reads most nets by a quicker extraction than
# the final one (run N29: +0.6 ps by its own reading, -0.8 ps extracted).
# Sign-off read the runs from the south tiles' pins up to the collector's
# and the readout's capture registers 10.7 ps slower than the final
# extraction (run N30: -1.6 ps against +9.1 ps), so the repair aims 15 ps
# over.
set routed_setup_margin 15

# With scan enable held at 0 the repair sees the enable tree as constant,
# and in run N31 it took a leaf from BUFx24 to BUFx2, which left 30 scan
# enable pins at 360 ps of slew (limit 320 ps). Scan enable is free for the
# repair, as for the tree stage's and the global route's repairs.
set routed_scan_enable_free 1

# The trunk meets the clock rules by construction, so the grade's clock
# edits are left out. Two data nets of the distribution run some 130 um
# along the strip's lowest row, where M4 is nearly full, and reach 346 to
# 391 ps of slew at their far loads (limit 320 ps), which the repair on
# extracted wires does not mend (run N20). Each load pin over the limit on
# the extracted routed wires gets a repeater midway from its driver, ahead
# of that repair.
set slew_eco_repeater BUFx6f_ASAP7_75t_L

proc slew_eco_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

proc grade_routed_edits {} {
    set block [ord::get_db_block]
    global_route -start_incremental
    extract_parasitics -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules
    write_spef $::env(BUILD_DIR)/edits.spef
    read_spef -corner ss $::env(BUILD_DIR)/edits.spef
    read_spef -corner ff $::env(BUILD_DIR)/edits.spef

    with_output_to_variable text { report_check_types -max_slew -violators -digits 2 }
    set new_cells {}
    set changed_nets {}
    foreach line [split $text "\n"] {
        if {![regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin slew]} {
            continue
        }
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
            continue
        }
        set net [$iterm getNet]
        if {[$net getSigType] eq "CLOCK"} {
            continue
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq ""} {
            continue
        }
        lassign [slew_eco_center $driver] driver_x driver_y
        lassign [slew_eco_center [$iterm getInst]] load_x load_y
        set cell [insert_buffer -buffer_cell $::slew_eco_repeater -load_pins [list $pin] \
            -location [list [expr {($driver_x + $load_x) / 2}] [expr {($driver_y + $load_y) / 2}]] \
            -buffer_name sloweco_repeat -net_name sloweco_repeat]
        puts [format "Routed edits: repeater %s for %s (%.1f ps, %.1f um from %s)" [get_full_name $cell] $pin \
            $slew [expr {abs($load_x - $driver_x) + abs($load_y - $driver_y)}] [$driver getName]]
        set inst [$block findInst [get_full_name $cell]]
        lappend new_cells $inst
        foreach cell_pin [$inst getITerms] {
            if {[$cell_pin getNet] ne "NULL"} {
                lappend changed_nets [$cell_pin getNet]
            }
        }
    }
    if {[llength $new_cells] == 0} {
        global_route -end_incremental
        return
    }
    join_strip_fence

    # Only the new cells move, and only the nets whose pins changed are
    # routed again.
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells $inst] < 0} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    foreach net [lsort -unique $changed_nets] {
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
