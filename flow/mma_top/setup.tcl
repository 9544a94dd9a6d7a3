# ============================================================================
# setup.tcl
# Unit top settings shared by every stage
# ============================================================================

source flow/common/setup.tcl

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set design_name    mma_top
set design_sdc     $::env(TOP_SDC)
set design_netlist $::env(BUILD_DIR)/synth.v

# Hardened tile views, from make
set tile_lef      $::env(TILE_LEF)
set tile_lib      $::env(TILE_LIB)
set tile_fast_lib $::env(TILE_FAST_LIB)

# ----------------------------------------------------------------------------
# Grid and outline
# ----------------------------------------------------------------------------
set grid_rows    4
set grid_cols    4
set channel      8.0
set strip_height 24.0
set site         asap7sc7p5t

# Tile origins step in 0.432 um across and 2.16 um up, which the site, the
# rows and the M4 and M5 pin tracks all divide, so that the tile pins stay on
# the top's tracks.
set tile_step_x  0.432
set tile_step_y  2.16

# Rows stop this far from a tile, which leaves the pins and the tile's grid
# edge free.
set tile_halo_x  0.540
set tile_halo_y  0.540

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
set pin_layer_horizontal M4
set pin_layer_vertical   M5
set signal_layers        M2-M7
set clock_layers         M4-M7

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
set tap_cell      TAPCELL_ASAP7_75t_R
set tap_distance  25
set scan_flop_map {
    DFFHQNx1_ASAP7_75t_L  SDFHx1_ASAP7_75t_L
    DFFHQNx1_ASAP7_75t_R  SDFHx1_ASAP7_75t_R
    DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL
}
set synchroniser_module mma_sync

# ----------------------------------------------------------------------------
# Scan chains of the top's own flops
# ----------------------------------------------------------------------------

# Chains 0 to 19 run through the tiles and are joined in the netlist.
set scan_chains {
    {clk      20}
    {clk      21}
    {clk      22}
    {clk      23}
    {ring_clk 24}
}

# The strip is 24 um tall, so its flops fill about four rows of bins across
# the die, and a branch serves 16 bins of a row (some 100 um).
set enable_buffer      BUFx4_ASAP7_75t_R
set enable_leaf_loads  32
set enable_branch_bins 16
set enable_region      strip

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density 0.60
set port_buffer   BUFx2_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Clock trees and repair
# ----------------------------------------------------------------------------
set clock_root_buffer      BUFx12f_ASAP7_75t_L
set clock_buffers          {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size     16
set clock_cluster_diameter 20

# The tree builder spends skew on data paths unless it is bounded. The bound
# keeps neighbouring scan flops close in arrival, because every skewed pair
# on a chain costs hold cells.
set clock_max_skew         25

# Leaves of one chain differ in arrival by up to 75 ps at the fast corner.
# The chains take them from late to early in bands of this width, so that
# only links within a band can lose hold to skew.
set scan_leaf_band         5
set setup_margin           15

# Global routes read setup 15 to 33 ps worse than the extraction after
# detailed routing (runs X3 to X7), so setup is repaired there only where it
# would still fail once extracted. The repair on extracted wires closes the
# rest.
set groute_setup_margin    -15

# Routed slews came out up to 1% over the kit's 320 ps limit where the
# estimate had them just under it (percent of the limit).
set slew_margin            3

# The margin at the tree covers the change from placed to routed wires.
# Flat timing of run P2 read hold 11 ps better than the top alone, so the
# paths into the tiles need no more than the strip's own. Global routes
# price the clock trees by layer and read their arrivals later than
# extraction does, so hold is not repaired on them. The repair on
# extracted wires keeps its own small margin.
set hold_margin            5

# The input registers see the ports' external clock at the strip's mean
# arrival, and their own clock up to 40 ps later at the fast corner with
# the 5% derates, so each input bit took a string of five BUFx2. The kit's
# delay cells give that delay in one or two cells. They are barred with the
# other small cells and freed for hold repair after the tree alone.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

proc repair_hold {margin} {
    unset_dont_use $::hold_cells
    repair_timing -hold -hold_margin $margin
    set_dont_use $::hold_cells
}
set routed_hold_margin     2

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# The channel between tile columns 0 and 1 carries the west tiles' outputs
# and the next column's inputs, so capacity is taken off lightly. At 0.2 the
# global routes there overflowed some 1,000 gcell edges, at 0.05 one.
set route_bottom_layer     M2
set route_top_layer        M7
set route_adjustment       0.05

# ----------------------------------------------------------------------------
# Wire estimate
# ----------------------------------------------------------------------------

# Extraction of the routed top gives 0.19 to 0.21 fF per um of net span,
# where the kit's mean signal wire estimates 0.17 (1,047 sampled nets of run
# P2, 2 to 8 pins). Placement and the tree take a fifth more capacitance, so
# that their repairs see what the routed wires will give.
set wire_capacitance_scale 1.2

proc set_top_wire_rc {} {
    source $::env(KIT_DIR)/setRC.tcl
    set resistance 3.23151E-02
    set capacitance [expr {1.73323E-01 * $::wire_capacitance_scale}]
    set_wire_rc -signal -resistance $resistance -capacitance $capacitance
}

# ----------------------------------------------------------------------------
# Strip fence
# ----------------------------------------------------------------------------

# The fence keeps every cell out that is not in its group. Cells that repair
# adds join it where they stand in the strip, and new logic joins it
# wherever it stands, so that only repeaters stay in the channels.
# Where the floorplan gave the strip's west end to a port stage's region, a
# cell that stands in that region joins the stage's group instead.
proc fence_group_at {block x y} {
    set region [$block findRegion west_stage]
    if {$region ne "NULL"} {
        set box [lindex [$region getBoundaries] 0]
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
            return [$block findGroup west_stage_cells]
        }
    }
    return [$block findGroup strip_cells]
}

proc join_strip_fence {} {
    set block [ord::get_db_block]
    set strip_bottom [[lindex [[$block findRegion strip] getBoundaries] 0] yMin]
    set joined 0
    set staged 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} {
            continue
        }
        set repeater [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
        if {!$repeater || [lindex [$inst getLocation] 1] >= $strip_bottom} {
            set group [fence_group_at $block {*}[$inst getLocation]]
            $group addInst $inst
            incr joined
            if {[$group getName] ne "strip_cells"} {
                incr staged
            }
        }
    }
    if {[$block findRegion west_stage] ne "NULL"} {
        puts "Strip fence: $joined new cells joined, $staged of them in the west stage's region"
    } else {
        puts "Strip fence: $joined new cells joined"
    }
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
proc read_top_views {} {
    read_kit $::env(SS_LIBS)
    read_lef $::tile_lef
    read_liberty $::tile_lib
}

# Slow and fast corners in one session, each with the tile's own view
proc read_top_corners {} {
    read_kit_corners
    read_lef $::tile_lef
    read_liberty -corner ss $::tile_lib
    read_liberty -corner ff $::tile_fast_lib
}

proc open_top_stage {name {corners single}} {
    if {$corners eq "both"} {
        read_top_corners
    } else {
        read_top_views
    }
    read_db $::env(BUILD_DIR)/$name.odb
    read_constraints $::design_sdc
    set_top_wire_rc
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# ----------------------------------------------------------------------------
# Stage reports
# ----------------------------------------------------------------------------

# Latency and skew with the tiles' inner clock latency from their views, and
# the strip registers' mean arrival that the port budgets count from.
proc report_clock_balance {name} {
    set report [open $::env(BUILD_DIR)/$name.rpt w]
    foreach corner [lmap scene [sta::scenes] { $scene name }] {
        puts $report "corner $corner"
        foreach clock {clk ring_clk} {
            puts $report [format "  %-9s strip mean arrival %.1f" $clock [mean_clock_arrival $clock $corner]]
        }
        with_output_to_variable text { report_clock_latency -scenes $corner -digits 1 }
        puts $report "  at the pins\n$text"
        with_output_to_variable text { report_clock_latency -scenes $corner -include_internal_latency -digits 1 }
        puts $report "  with inner latency\n$text"
        with_output_to_variable text { report_clock_skew -scenes $corner -include_internal_latency -digits 1 }
        puts $report $text
    }
    close $report
}

# Worst setup and hold slack of each corner
proc corner_slack {corner path_delay} {
    with_output_to_variable text {
        report_checks -path_delay $path_delay -scenes $corner -group_path_count 1 -format end -digits 1
    }
    set worst ""
    foreach line [split $text "\n"] {
        if {[regexp {\s(-?[0-9.]+)\s+\((MET|VIOLATED)\)} $line -> slack]
                || [regexp {^\S+\s+[-0-9.]+\s+[-0-9.]+\s+(-?[0-9.]+)\s*\(?(MET|VIOLATED)?} $line -> slack]} {
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
    }
    return $worst
}

proc report_corner_slacks {name} {
    set report [open $::env(BUILD_DIR)/$name.corners.rpt w]
    foreach corner [lmap scene [sta::scenes] { $scene name }] {
        set line [format "%-3s setup %8s  hold %8s" $corner [corner_slack $corner max] [corner_slack $corner min]]
        puts $report $line
        puts $line
    }
    with_output_to_variable text { report_tns -max -digits 1 }
    puts $report [string trim $text]
    with_output_to_variable text { report_tns -min -digits 1 }
    puts $report [string trim $text]
    close $report
}

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

# The shift mode of the released constraints holds scan enable at 1, so the
# repairs give it no arrival.
set scan_enable_timed 0

# ----------------------------------------------------------------------------
# Speed grade
# ----------------------------------------------------------------------------

# A speed grade other than the released one sets its own values over these.
if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} {
    source $::env(GRADE_SETTINGS)
}
