# ============================================================================
# top_clock.tcl
# Clock trunk, H-tree and the strip's tree
# ============================================================================

# ----------------------------------------------------------------------------
# Cells and limits
# ----------------------------------------------------------------------------
set trunk_buffer          BUFx12f_ASAP7_75t_L
set leaf_buffer           BUFx12f_ASAP7_75t_L
set strip_tap_buffer      BUFx12f_ASAP7_75t_L

# Delay cells on the early side of the trunk. The string is made of the
# first, and its last cell is then sized among all of them.
set trunk_delay_cells     {BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx6f_ASAP7_75t_L
                           BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# Strip and tile means are held this close (ps, slow corner).
set trunk_balance_corner  ss
set trunk_balance_window  3.0

# The placement estimate prices the trunk's long wires on the clock layers
# and reads the tiles' mean 30 to 36 ps later, against the strip's, than
# extraction of the routed top does. The tiles are therefore left later by
# this much at this stage. Beyond those 33 ps, 15 ps more keep the whole
# die's mean, which the tiles' registers set, far enough from the latest
# strip registers behind the skewed gates (section on useful skew below).
set trunk_wire_bias       48.0

# Longest wire between tree cells (um), below the clock gates and from the
# strip's tap to the gates and ungated registers. The gates drive up to 340
# registers across the strip, so their subtrees need repeaters along it,
# and each repeater deepens the subtree and pulls its gate's clock pin
# earlier against the enable. At 80 um below the gates the readout's skid
# gates missed their enable setup by 13 ps, at 150 um their subtrees broke
# the slew limit (108.5 ps), and 100 um held both.
set gated_buffer_distance 100
set strip_buffer_distance 80

# Longest wire of the tap's tree once built, from a builder's buffer to a
# load (um). A wire of 72.8 um there gave 83.4 ps of slew at SS in run N42
# (limit 83.3 ps), one of 80.6 um 97.4 ps in run N37.
set strip_repeat_distance 60

# The builder balances the gates' clock pins against the ungated registers
# only to within a buffer level. In run N42, five of the replay buffer's
# twelve entry gates had their clock pins one level lower than the other
# entries' (21 ps later at FF), and entries 1 and 9 set the die's latest
# registers, 42.3 ps after its mean (limit 41.67 ps). Each entry gate whose
# registers' mean comes more than the window (ps, slow corner, placement
# estimate) after the mean of the strip's registers takes its clock from
# the net ahead of its driving buffer. On N42's tree the estimate put
# entries 1, 9, 7, 0, 3 and 5 11 to 28 ps late. The error collector's
# small gates read 16 to 28 ps late there too, but their registers were
# among the strip's earliest once routed (mean 227 ps at FF against the
# strip's 244 ps), so only the entry gates are balanced.
set gate_balance {{^u_replay_buffer/g_entry\[\d+\]\.u_entry_gate\.u_icg$} 10.0}

# Clock gates whose subtrees take larger leaves, by name, with the cluster
# size and diameter of their leaves. The readout's six skid gates drive
# 129 registers each across the readout's width, and their enables come
# from rd_ready. Leaves of up to 64 registers within 80 um take one level
# out of their subtrees, so their clock pins come later by about 25 ps.
set gated_wide {{^u_readout/g_skid.*\.u_gate\.u_icg$} 64 80}

# Trunk cells stand at most this far from their grid point (um).
set trunk_search_radius   4.0

# ----------------------------------------------------------------------------
# Grid geometry
# ----------------------------------------------------------------------------

# Tiles by row and column, with column edges, row edges and channel
# centres in microns. Row 0 is the north row.
proc trunk_grid {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set tiles {}
    foreach inst [$block getInsts] {
        if {[regexp {^u_tile_(\d+)_(\d+)$} [$inst getName] -> row column]} {
            dict set tiles $row $column $inst
        }
    }
    if {[dict size $tiles] == 0} {
        error "Clock trunk: no tile instances"
    }
    set rows [lsort -integer [dict keys $tiles]]
    set columns [lsort -integer [dict keys [dict get $tiles [lindex $rows 0]]]]
    if {[llength $columns] != 4 || [llength $rows] % 2 != 0} {
        error "Clock trunk: the H-tree needs four tile columns and rows in pairs,\
            not [llength $rows] x [llength $columns]"
    }

    set left {}
    set right {}
    foreach column $columns {
        set box [[dict get $tiles [lindex $rows 0] $column] getBBox]
        lappend left [expr {[$box xMin] / double($dbu)}]
        lappend right [expr {[$box xMax] / double($dbu)}]
    }
    set top {}
    set bottom {}
    foreach row $rows {
        set box [[dict get $tiles $row [lindex $columns 0]] getBBox]
        lappend top [expr {[$box yMax] / double($dbu)}]
        lappend bottom [expr {[$box yMin] / double($dbu)}]
    }
    set core [$block getCoreArea]
    set strip [lindex [[$block findRegion strip] getBoundaries] 0]

    # Channel west of each column, and below each row but the last
    set west {}
    for {set index 0} {$index < [llength $columns]} {incr index} {
        set edge [expr {$index == 0 ? [$core xMin] / double($dbu) : [lindex $right [expr {$index - 1}]]}]
        lappend west [expr {($edge + [lindex $left $index]) / 2.0}]
    }
    set below {}
    for {set index 0} {$index < [llength $rows] - 1} {incr index} {
        lappend below [expr {([lindex $bottom $index] + [lindex $top [expr {$index + 1}]]) / 2.0}]
    }
    set strip_channel [expr {([lindex $top 0] + [$strip yMin] / double($dbu)) / 2.0}]
    set south_channel [expr {([$core yMin] / double($dbu) + [lindex $bottom end]) / 2.0}]

    return [dict create tiles $tiles rows $rows columns $columns west $west below $below \
        strip_channel $strip_channel south_channel $south_channel dbu $dbu]
}

# ----------------------------------------------------------------------------
# Cell placement on free sites
# ----------------------------------------------------------------------------

# Boxes of every standard cell, fixed ones marked, for the site search
proc trunk_blockages {} {
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst isFixed]]
    }
    return $boxes
}

# Places a cell FIXED (FIRM in the database) on the free site nearest to
# (x, y) in microns, with room for a cell of the given width. Sites under a
# placed cell count only where no free one is within reach, and the
# legalizer then moves that cell.
proc trunk_place {inst x y {width 0}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [$inst getMaster]
    set width [expr {max($width, [$master getWidth])}]
    set height [$master getHeight]
    set target_x [expr {round($x * $dbu)}]
    set target_y [expr {round($y * $dbu)}]
    set reach [expr {round($::trunk_search_radius * $dbu)}]

    set near {}
    foreach box $::trunk_boxes {
        lassign $box x0 y0 x1 y1
        if {$x1 > $target_x - $reach - $width && $x0 < $target_x + $reach + $width
                && $y1 > $target_y - $reach - $height && $y0 < $target_y + $reach + $height} {
            lappend near $box
        }
    }

    set best {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_y [$box yMin]
        if {abs($row_y + [$box dy] / 2 - $target_y) > $reach} {
            continue
        }
        set site [[$row getSite] getWidth]
        set origin [$box xMin]
        set first [expr {$origin + (($target_x - $width / 2 - $origin) / $site) * $site}]
        for {set step [expr {-$reach / $site}]} {$step <= $reach / $site} {incr step} {
            set cell_x [expr {$first + $step * $site}]
            if {$cell_x < [$box xMin] || $cell_x + $width > [$box xMax]} {
                continue
            }
            set covered 0
            foreach other $near {
                lassign $other x0 y0 x1 y1 fixed
                if {$x0 < $cell_x + $width && $x1 > $cell_x && $y0 < $row_y + $height && $y1 > $row_y} {
                    set covered [expr {$fixed ? 2 : max($covered, 1)}]
                    if {$fixed} {
                        break
                    }
                }
            }
            if {$covered == 2} {
                continue
            }
            set cost [expr {abs($cell_x + $width / 2 - $target_x) + abs($row_y + $height / 2 - $target_y)
                            + $covered * 10 * $reach}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $cell_x $row_y [$row getOrient]]
            }
        }
    }
    if {$best eq ""} {
        error [format "Clock trunk: no free site for %s within %.1f um of (%.2f, %.2f)" [$inst getName] \
            $::trunk_search_radius $x $y]
    }
    lassign $best cost cell_x row_y orient
    $inst setPlacementStatus PLACED
    $inst setOrient $orient
    $inst setLocation $cell_x $row_y
    $inst setPlacementStatus FIRM
    lappend ::trunk_boxes [list $cell_x $row_y [expr {$cell_x + $width}] [expr {$row_y + $height}] 1]
}

# ----------------------------------------------------------------------------
# Netlist edits
# ----------------------------------------------------------------------------
proc trunk_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    lappend ::trunk_nets $net
    return $net
}

# A buffer from the input net, placed at (x, y), driving a new net of its
# own name
proc trunk_buffer {name cell input x y {width 0}} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} {
        error "Clock trunk: no cell $cell"
    }
    set inst [odb::dbInst_create $block $master $name]
    trunk_place $inst $x $y $width
    set output [trunk_net ${name}_net]
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    lappend ::trunk_cells $inst
    return $output
}

# The cell that drives a net
proc trunk_net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "Clock trunk: [$net getName] has no driver"
}

# Clock gates below a net, and the gates below theirs
proc trunk_gated_nets {net} {
    set nets {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match ICG* [[$inst getMaster] getName]]} {
            set gated [[$inst findITerm GCLK] getNet]
            if {$gated ne "NULL"} {
                lappend nets $gated {*}[trunk_gated_nets $gated]
            }
        }
    }
    return $nets
}

# ----------------------------------------------------------------------------
# Arrival at the slow corner
# ----------------------------------------------------------------------------

# Clock tree delay inside the tile at a given slew at its clock pin, midway
# between the early and late tables of its Liberty view
proc tile_inner_latency {slew} {
    if {![info exists ::tile_inner_tables]} {
        set handle [open $::tile_lib]
        set text [read $handle]
        close $handle
        set start [string first {pin("clk")} $text]
        if {$start < 0} {
            error "Clock trunk: no clk pin in $::tile_lib"
        }
        set pin_text [string range $text $start [expr {$start + 6000}]]
        set ::tile_inner_tables {}
        foreach side {min max} {
            set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $side]
            if {![regexp $pattern $pin_text -> template values]} {
                error "Clock trunk: no ${side}_clock_tree_path on clk in $::tile_lib"
            }
            set pattern [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]+)"\)} $template]
            if {![regexp $pattern $text -> index]} {
                error "Clock trunk: no template $template in $::tile_lib"
            }
            dict set ::tile_inner_tables $side [list [split $index ,] [split $values ,]]
        }
    }
    set latency 0.0
    foreach side {min max} {
        lassign [dict get $::tile_inner_tables $side] index values
        set last [expr {[llength $index] - 1}]
        set at [expr {min(max($slew, [lindex $index 0]), [lindex $index $last])}]
        for {set point 0} {$point < $last - 1 && $at > [lindex $index [expr {$point + 1}]]} {incr point} {}
        set x0 [lindex $index $point]
        set x1 [lindex $index [expr {$point + 1}]]
        set y0 [lindex $values $point]
        set y1 [lindex $values [expr {$point + 1}]]
        set latency [expr {$latency + ($y0 + ($y1 - $y0) * ($at - $x0) / ($x1 - $x0)) / 2.0}]
    }
    return $latency
}

# Rising clock arrival at a pin, midway between early and late
proc trunk_arrival {pin} {
    with_output_to_variable text { report_arrival -scene $::trunk_balance_corner -digits 3 $pin }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "Clock trunk: clk does not reach $pin"
    }
    return [expr {($early + $late) / 2.0}]
}

# Tile registers (pin arrival and inner latency) less strip registers
proc trunk_offset {} {
    estimate_parasitics -placement
    set total 0.0
    foreach pin $::trunk_tile_pins {
        set slew [get_property [get_pins $pin] slew_max]
        set total [expr {$total + [trunk_arrival $pin] + [tile_inner_latency $slew]}]
    }
    set tile_mean [expr {$total / [llength $::trunk_tile_pins]}]
    set strip_mean [mean_clock_arrival clk $::trunk_balance_corner]
    return [list [expr {$tile_mean - $strip_mean}] $tile_mean $strip_mean]
}

# Offset still to close, with the routed wires' share taken off
proc trunk_miss {} {
    return [expr {[lindex [trunk_offset] 0] - $::trunk_wire_bias}]
}

# Puts a delay cell ahead of a buffer's input, in the buffer's own channel,
# on a site wide enough for any of the delay cells
proc trunk_delay {load cell} {
    set block [ord::get_db_block]
    set input [[$load findITerm A] getNet]
    set name [format "%s_delay_%d" [$load getName] [incr ::trunk_delay_count]]
    set location [$load getLocation]
    set dbu [$block getDbUnitsPerMicron]
    set width [tcl::mathfunc::max {*}[lmap delay_cell $::trunk_delay_cells {
        [[ord::get_db] findMaster $delay_cell] getWidth
    }]]
    set output [trunk_buffer $name $cell $input [expr {[lindex $location 0] / double($dbu)}] \
        [expr {[lindex $location 1] / double($dbu)}] $width]
    [$load findITerm A] connect $output
    return [$block findInst $name]
}

# Takes out a delay cell that trunk_delay put in
proc trunk_remove_delay {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {![$iterm isOutputSignal]} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    set ::trunk_cells [lsearch -all -inline -not -exact $::trunk_cells $inst]
    set ::trunk_nets [lsearch -all -inline -not -exact $::trunk_nets $output]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

# ----------------------------------------------------------------------------
# The trunk, the H-tree and the strip's tree
# ----------------------------------------------------------------------------
proc build_top_clock {} {
    set block [ord::get_db_block]
    set grid [trunk_grid]
    dict with grid {}
    set ::trunk_boxes [trunk_blockages]
    set ::trunk_cells {}
    set ::trunk_nets {}
    set ::trunk_delay_count 0

    set clock_port [$block findBTerm clk]
    set port_net [$clock_port getNet]
    set sinks [$port_net getITerms]

    # Trunk down the vertical channel nearest the pin. Every tile's clock
    # pin is on its west edge, so the tree is centred on the mean of the
    # west channels, and a short stub along the middle horizontal channel
    # joins it to the trunk. Every tile pin then sees the same cells and
    # wire lengths, at every corner, with no delay cells.
    set pin_box [$clock_port getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
    set trunk_x [lindex $west 0]
    foreach x $west {
        if {abs($x - $pin_x) < abs($trunk_x - $pin_x)} {
            set trunk_x $x
        }
    }
    set half [expr {[llength $rows] / 2}]
    set middle_y [lindex $below [expr {$half - 1}]]
    set pairs {}
    for {set index 0} {$index < [llength $columns]} {incr index 2} {
        lappend pairs [expr {([lindex $west $index] + [lindex $west [expr {$index + 1}]]) / 2.0}]
    }
    set root_x [expr {([lindex $pairs 0] + [lindex $pairs end]) / 2.0}]

    # Trunk cells at most one tile pitch apart
    set trunk_y [list $strip_channel]
    foreach y [lreverse [lrange $below 0 [expr {$half - 1}]]] {
        lappend trunk_y $y
    }
    set trunk_y [lsort -real -decreasing $trunk_y]
    set net $port_net
    set index 0
    foreach y $trunk_y {
        set net [trunk_buffer clk_trunk_$index $::trunk_buffer $net $trunk_x $y]
        if {$index == 0} {
            set tap_input $net
        }
        incr index
    }
    set root_net [trunk_buffer clk_root $::trunk_buffer $net $root_x $middle_y]

    # H-tree: one half per column pair, one quadrant per row pair, and one
    # leaf per tile, in the channel west of its column between the
    # quadrant's rows. A leaf that drove both tiles of its column gave
    # 63 ps at their pins.
    set leaf_nets {}
    foreach pair_x $pairs side {west east} pair {0 1} {
        set half_net [trunk_buffer clk_half_$side $::trunk_buffer $root_net $pair_x $middle_y]
        for {set quadrant 0} {$quadrant < [llength $rows] / 2} {incr quadrant} {
            set quadrant_y [lindex $below [expr {2 * $quadrant}]]
            set quadrant_net [trunk_buffer clk_quadrant_${quadrant}_$pair $::trunk_buffer $half_net \
                $pair_x $quadrant_y]
            foreach column [lrange $columns [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
                foreach row [lrange $rows [expr {2 * $quadrant}] [expr {2 * $quadrant + 1}]] {
                    dict set leaf_nets $row $column [trunk_buffer clk_leaf_${row}_$column $::leaf_buffer \
                        $quadrant_net [lindex $west [lsearch $columns $column]] $quadrant_y]
                }
            }
        }
    }

    # Strip tap beside the first trunk cell
    set location [[$block findInst clk_trunk_0] getLocation]
    set tap_net [trunk_buffer clk_strip_tap $::strip_tap_buffer $tap_input \
        [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]

    # Ring clock tap beside its pin, so that the port drives no long wire.
    # Its tree is the builder's, as before.
    set ring_port [$block findBTerm ring_clk]
    set ring_port_net [$ring_port getNet]
    set ring_sinks [$ring_port_net getITerms]
    set pin_box [$ring_port getBBox]
    set ring_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
    set ring_channel_x [lindex $west 0]
    foreach x $west {
        if {abs($x - $ring_x) < abs($ring_channel_x - $ring_x)} {
            set ring_channel_x $x
        }
    }
    set ring_net [trunk_buffer ring_clk_tap $::strip_tap_buffer $ring_port_net $ring_channel_x $south_channel]
    foreach iterm $ring_sinks {
        $iterm disconnect
        $iterm connect $ring_net
    }

    # Tile pins to their leaves, every other sink of the port to the tap
    set ::trunk_tile_pins {}
    foreach iterm $sinks {
        set inst [$iterm getInst]
        if {[regexp {^u_tile_(\d+)_(\d+)$} [$inst getName] -> row column]} {
            $iterm disconnect
            $iterm connect [dict get $leaf_nets $row $column]
            lappend ::trunk_tile_pins "[$inst getName]/[[$iterm getMTerm] getName]"
        } else {
            $iterm disconnect
            $iterm connect $tap_net
        }
    }
    puts [format "Clock trunk: %d cells, %d tile pins, %d strip sinks on the tap" [llength $::trunk_cells] \
        [llength $::trunk_tile_pins] [expr {[llength [$tap_net getITerms]] - 1}]]

    # Strip's tree in two passes: first below every clock gate of both
    # clocks, then from the tap and the ring clock's port, so that the second
    # pass sees the delay behind each gate and balances the gates' clock pins
    # against the ungated registers. A gated net left out of the first list
    # would get no tree of its own.
    set gated_nets [list {*}[trunk_gated_nets $tap_net] {*}[trunk_gated_nets $ring_net]]
    puts "Clock trunk: trees below [llength $gated_nets] clock gates"
    set passes {}
    if {[info exists ::gated_wide]} {
        lassign $::gated_wide pattern size diameter
        set wide [lmap net $gated_nets {
            set gate [trunk_net_driver $net]
            expr {[regexp $pattern [$gate getName]] ? $net : [continue]}
        }]
        set gated_nets [lmap net $gated_nets {expr {$net in $wide ? [continue] : $net}}]
        lappend passes [list $wide $size $diameter $::gated_buffer_distance]
    }
    lappend passes [list $gated_nets $::clock_cluster_size $::clock_cluster_diameter $::gated_buffer_distance]
    lappend passes [list [list $tap_net $ring_net] $::clock_cluster_size $::clock_cluster_diameter \
        $::strip_buffer_distance]
    foreach pass $passes {
        lassign $pass nets size diameter distance
        clock_tree_synthesis \
            -clk_nets [lmap net $nets {$net getName}] \
            -root_buf $::clock_root_buffer \
            -buf_list $::clock_buffers \
            -sink_clustering_size $size \
            -sink_clustering_max_diameter $diameter \
            -distance_between_buffers $distance \
            {*}$::clock_tree_options
    }

    trunk_gate_balance $tap_net

    # The builder puts the ring clock's root where its sinks pull it. Where
    # that stands far above the tap beside the pin, the tap's net gets a
    # repeater at each channel that it crosses in the tap's channel.
    set ring_loads [lmap iterm [$ring_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $ring_loads] == 1} {
        set root_term [lindex $ring_loads 0]
        set root_y [expr {[lindex [[$root_term getInst] getLocation] 1] / double($dbu)}]
        set steps [lsort -real [lmap y [list {*}$below $strip_channel] {
            expr {$y > $south_channel && $y < $root_y ? $y : [continue]}
        }]]
        if {$root_y - $south_channel > $::strip_buffer_distance && [llength $steps]} {
            set net $ring_net
            set index 0
            foreach y $steps {
                set net [trunk_buffer ring_clk_repeat_$index $::strip_tap_buffer $net $ring_channel_x $y]
                incr index
            }
            $root_term disconnect
            $root_term connect $net
            puts [format "Clock trunk: ring clock root at y %.1f um, %d repeaters from its tap" $root_y $index]
        }
    }

    # The builder can leave a wire of the tap's tree longer than the strip's
    # distance: in run N37 its root buffer drove two first-level buffers
    # 80.6 um and 122.2 um away, whose inputs saw 97.4 ps and 103.8 ps of
    # slew at SS (limit 83.3 ps). Each load of a builder's buffer beyond
    # strip_repeat_distance gets a repeater midway, and the trunk's own cells
    # keep their wires. The gates' trees are left as built: the same rule
    # below the gates, at their 100 um, found no such wire in run N40.
    set queue [list [list $tap_net $::strip_repeat_distance]]
    set repeats 0
    while {[llength $queue]} {
        lassign [lindex $queue 0] net distance
        set queue [lrange $queue 1 end]
        set driver [trunk_net_driver $net]
        lassign [$driver getLocation] driver_x driver_y
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        foreach iterm $loads {
            set load [$iterm getInst]
            if {[string match BUF* [[$load getMaster] getName]] && $load ni $::trunk_cells} {
                lappend queue [list [[$load findITerm Y] getNet] $distance]
            }
            if {$driver in $::trunk_cells || ![string match BUF* [[$driver getMaster] getName]]} {
                continue
            }
            lassign [$load getLocation] load_x load_y
            if {(abs($load_x - $driver_x) + abs($load_y - $driver_y)) / double($dbu) <= $distance} {
                continue
            }
            set repeat_net [trunk_buffer strip_clk_repeat_$repeats $::strip_tap_buffer $net \
                [expr {($driver_x + $load_x) / 2.0 / $dbu}] [expr {($driver_y + $load_y) / 2.0 / $dbu}]]
            $iterm disconnect
            $iterm connect $repeat_net
            incr repeats
        }
    }
    puts "Clock trunk: $repeats repeaters on long wires of the tap's tree"

    # Trunk nets take the rule of the strip's root net.
    set rule [$tap_net getNonDefaultRule]
    if {$rule eq "NULL"} {
        error "Clock trunk: the tree builder gave the strip's root net no routing rule"
    }
    foreach net $::trunk_nets {
        $net setNonDefaultRule $rule
    }

    # Strip against tiles. The early side gets a string of delay cells, one
    # at a time while another brings the means closer by its timed delay.
    # The string's last cell is then sized, and a string one cell longer
    # is sized too, since a residue near half a cell can take either.
    set ::clock_tree_built 1
    set_propagated_clock [all_clocks]
    lassign [trunk_offset] offset tile_mean strip_mean
    puts [format "Clock trunk: tile mean %.1f ps, strip mean %.1f ps, offset %+.1f ps" $tile_mean $strip_mean $offset]
    set miss [expr {$offset - $::trunk_wire_bias}]
    set side [expr {$miss > 0 ? 1 : -1}]
    set load [$block findInst [expr {$miss > 0 ? "clk_strip_tap" : "clk_trunk_1"}]]
    set base [lindex $::trunk_delay_cells 0]
    set need [expr {$side * $miss}]
    set step 0.0
    set string {}
    while {$need > $::trunk_balance_window && $need > $step / 2} {
        lappend string [trunk_delay $load $base]
        set miss [trunk_miss]
        set step [expr {$need - $side * $miss}]
        set need [expr {$side * $miss}]
    }
    if {[llength $string] > 0 && abs($miss) > $::trunk_balance_window} {
        set best [list $miss [llength $string] $base]
        foreach extra {0 1} {
            if {$extra} {
                [lindex $string end] swapMaster [[ord::get_db] findMaster $base]
                lappend string [trunk_delay $load $base]
            }
            foreach cell $::trunk_delay_cells {
                [lindex $string end] swapMaster [[ord::get_db] findMaster $cell]
                set miss [trunk_miss]
                if {abs($miss) < abs([lindex $best 0])} {
                    set best [list $miss [llength $string] $cell]
                }
            }
        }
        lassign $best miss count cell
        if {$count < [llength $string]} {
            trunk_remove_delay [lindex $string end]
            set string [lrange $string 0 end-1]
        }
        [lindex $string end] swapMaster [[ord::get_db] findMaster $cell]
    }
    if {[llength $string] > 0} {
        lassign [trunk_offset] offset tile_mean strip_mean
        puts [format "Clock trunk: %d delay cells ahead of %s, the last %s, offset %+.1f ps" [llength $string] \
            [$load getName] [[[lindex $string end] getMaster] getName] $offset]
    }
    trunk_gate_skew
    trunk_scan_enable
    foreach inst $::trunk_cells {
        $inst setDoNotTouch 1
    }
    foreach net $::trunk_nets {
        $net setDoNotTouch 1
    }
    report_trunk cts_trunk
}

# ----------------------------------------------------------------------------
# Scan enable into the tiles
# ----------------------------------------------------------------------------

# The functional constraints hold scan_en at 0, so the repairs see no slew
# on its nets, and the leaves of its tree that reach the tiles' south pins
# across the grid had 1.4 ns there. They are repaired with the constant
# lifted, before the stage's own repair.
proc trunk_scan_enable {} {
    unset_case_analysis [get_ports scan_en]
    estimate_parasitics -placement
    repair_design -slew_margin $::slew_margin
    set_case_analysis 0 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Useful skew at clock gates
# ----------------------------------------------------------------------------

# Each gate that clock_gate_skew names by pattern gets the delay cell whose
# timed delay at its clock pin comes nearest the aim, between the gate and
# its leaf net.
proc trunk_gate_skew {} {
    if {![info exists ::clock_gate_skew]} {
        return
    }
    lassign $::clock_gate_skew pattern aim cells
    set block [ord::get_db_block]
    set gates [lsort [lmap inst [$block getInsts] {
        expr {[regexp $pattern [$inst getName]] ? $inst : [continue]}
    }]]
    if {[llength $gates] == 0} {
        error "Clock gate skew: no gate matches $pattern"
    }
    foreach gate $gates {
        set name [$gate getName]
        set before [trunk_arrival $name/CLK]
        set output [trunk_net ${name}_skew_clk]
        set clock_pin [$gate findITerm CLK]
        set input [$clock_pin getNet]
        set location [$gate getLocation]
        set delay_cell [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $cells 0]] ${name}_skew]
        $delay_cell setLocation {*}$location
        $delay_cell setPlacementStatus PLACED
        [$delay_cell findITerm A] connect $input
        [$delay_cell findITerm Y] connect $output
        $clock_pin disconnect
        $clock_pin connect $output
        set best ""
        foreach cell $cells {
            $delay_cell swapMaster [[ord::get_db] findMaster $cell]
            estimate_parasitics -placement
            set delay [expr {[trunk_arrival $name/CLK] - $before}]
            if {$best eq "" || abs($delay - $aim) < abs([lindex $best 1] - $aim)} {
                set best [list $cell $delay]
            }
        }
        $delay_cell swapMaster [[ord::get_db] findMaster [lindex $best 0]]
        $delay_cell setDoNotTouch 1
        lappend ::trunk_cells $delay_cell
        puts [format "Clock gate skew: %s later by %.1f ps through %s" $name [lindex $best 1] [lindex $best 0]]
    }
}

# ----------------------------------------------------------------------------
# Balance of the clock gates
# ----------------------------------------------------------------------------

# Register clock pins below a net, through buffers and clock gates
proc trunk_register_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[string match BUF* [$master getName]] || [string match ICG* [$master getName]]} {
            set output [$inst findITerm [expr {[string match ICG* [$master getName]] ? "GCLK" : "Y"}]]
            if {[$output getNet] ne "NULL"} {
                lappend pins {*}[trunk_register_pins [$output getNet]]
            }
        } elseif {[$master isSequential]} {
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $pins
}

# Clock gates below a net through buffers, not through other gates
proc trunk_tree_gates {net} {
    set gates {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set cell [[$inst getMaster] getName]
        if {[string match ICG* $cell]} {
            lappend gates $inst
        } elseif {[string match BUF* $cell] && [[$inst findITerm Y] getNet] ne "NULL"} {
            lappend gates {*}[trunk_tree_gates [[$inst findITerm Y] getNet]]
        }
    }
    return $gates
}

# Mean arrival of pins at the slow corner, by the placement estimate
proc trunk_mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [trunk_arrival $pin]}]
    }
    return [expr {$total / [llength $pins]}]
}

# Each clock gate below the tap that gate_balance names and whose registers
# come later than the strip's mean by more than its window moves its clock
# pin one level up the builder's tree, and a buffer left without loads goes.
proc trunk_gate_balance {tap_net} {
    if {![info exists ::gate_balance]} {
        return
    }
    lassign $::gate_balance pattern window
    set ::clock_tree_built 1
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set strip_mean [trunk_mean_arrival [trunk_register_pins $tap_net]]
    set moves {}
    foreach gate [trunk_tree_gates $tap_net] {
        if {![regexp $pattern [string map {\\ {}} [$gate getName]]]} {
            continue
        }
        set net [[$gate findITerm GCLK] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set pins [trunk_register_pins $net]
        if {![llength $pins]} {
            continue
        }
        set late [expr {[trunk_mean_arrival $pins] - $strip_mean}]
        if {$late <= $window} {
            puts [format "Gate balance: %s %+.1f ps from the strip's mean, kept" [$gate getName] $late]
            continue
        }
        set clock_pin [$gate findITerm CLK]
        set driver [trunk_net_driver [$clock_pin getNet]]
        if {![string match BUF* [[$driver getMaster] getName]] || $driver in $::trunk_cells} {
            puts [format "Gate balance: %s %.1f ps late, driven by %s, left" [$gate getName] $late [$driver getName]]
            continue
        }
        lappend moves [list $gate $late $driver]
    }
    foreach move $moves {
        lassign $move gate late driver
        set clock_pin [$gate findITerm CLK]
        set old_net [$clock_pin getNet]
        $clock_pin disconnect
        $clock_pin connect [[$driver findITerm A] getNet]
        set loads [lmap iterm [$old_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        set removed ""
        if {![llength $loads]} {
            set removed " and [$driver getName] removed"
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $old_net
        }
        puts [format "Gate balance: %s %.1f ps late, clock from ahead of %s%s" [$gate getName] $late \
            [expr {$removed eq "" ? [$driver getName] : "its buffer"}] $removed]
    }
    estimate_parasitics -placement
    foreach move $moves {
        set gate [lindex $move 0]
        set late [expr {[trunk_mean_arrival [trunk_register_pins [[$gate findITerm GCLK] getNet]]] - $strip_mean}]
        puts [format "Gate balance: %s now %.1f ps from the strip's mean" [$gate getName] $late]
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

# Each trunk net: driver, place, fanout, span and the worst slew at its loads
proc report_trunk {name} {
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set report [open $::env(BUILD_DIR)/$name.rpt w]
    puts $report [format "%-24s %-20s %8s %8s %6s %7s %7s" net driver x y fanout span slew]
    foreach net $::trunk_nets {
        set driver ""
        set loads 0
        set slew 0.0
        foreach iterm [$net getITerms] {
            set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                continue
            }
            incr loads
            set slew [expr {max($slew, [get_property [get_pins $pin] slew_max])}]
        }
        set box [$net getTermBBox]
        set location [$driver getLocation]
        puts $report [format "%-24s %-20s %8.2f %8.2f %6d %7.1f %7.1f" [$net getName] \
            [[$driver getMaster] getName] [expr {[lindex $location 0] / $dbu}] [expr {[lindex $location 1] / $dbu}] \
            $loads [expr {([$box dx] + [$box dy]) / $dbu}] $slew]
    }
    lassign [trunk_offset] offset tile_mean strip_mean
    puts $report [format "tile mean %.1f ps, strip mean %.1f ps, offset %+.1f ps" $tile_mean $strip_mean $offset]
    close $report
}
