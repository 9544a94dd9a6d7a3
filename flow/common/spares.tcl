# ============================================================================
# spares.tcl
# Spare cell clusters after the first global placement
# ============================================================================

# Needs: spare_area (core, or one or more region names side by side), spare_bin_size and spare_search
# in um, spare_ring_module, and spare_clusters, spare_line or both. A level
# with a fence names its group in spare_group. spare_reach (um) with
# spare_reach_limit adds clusters where registers lie beyond the reach, or
# with spare_reach_grid (um) wherever points of the spare area on a grid of
# that pitch lie beyond it.

# ----------------------------------------------------------------------------
# Cluster contents
# ----------------------------------------------------------------------------

# Function, cell, count and the tie level of the inputs. Every input takes
# the level that holds its output low. No cell is below x1, since the level
# bars those sizes and a fix should map onto cells that repair also takes.
# The XOR is the LVT XOR2x2, the cell that synthesis maps to, because the
# kit's RVT XOR cells are barred.
set spare_gates {
    nand2  NAND2x1_ASAP7_75t_R   2  high
    nor2   NOR2x1_ASAP7_75t_R    2  high
    aoi21  AOI21x1_ASAP7_75t_R   1  high
    oai21  OAI21x1_ASAP7_75t_R   1  high
    ao22   AO22x1_ASAP7_75t_R    2  low
    xor2   XOR2x2_ASAP7_75t_L    2  low
    inv    INVx1_ASAP7_75t_R     2  high
    buf    BUFx4_ASAP7_75t_R     1  low
}
set spare_tie_high TIEHIx1_ASAP7_75t_R
set spare_tie_low  TIELOx1_ASAP7_75t_R

# Function, cell, clock port and count. Scan flops take the level's scan
# enable here and their scan input from the stitch.
set spare_flops {
    flop       SDFHx1_ASAP7_75t_R    clk       2
}

# The cluster nearest the ring segment also holds these, the unscanned pair
# for a new synchroniser.
set spare_ring_flops {
    ring_flop  SDFHx1_ASAP7_75t_R    ring_clk  2
    sync       DFFHQNx1_ASAP7_75t_R  clk       2
}

set spare_scan_enable scan_en

# Gates are packed over this many rows around the cluster's point.
set spare_rows 3

# ----------------------------------------------------------------------------
# Cluster points
# ----------------------------------------------------------------------------

# Names in the database keep the escapes of the netlist's brackets.
proc spare_plain_name {name} {
    string map {\\ {}} $name
}

proc spare_inst_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Centroid of the cells of one module instance of the flat database
proc spare_module_centroid {block module} {
    set sum_x 0
    set sum_y 0
    set count 0
    set length [string length $module]
    foreach inst [$block getInsts] {
        set name [spare_plain_name [$inst getName]]
        if {[string first $module $name] != 0 || [string index $name $length] ni {/ .}} {
            continue
        }
        lassign [spare_inst_center $inst] x y
        incr sum_x $x
        incr sum_y $y
        incr count
    }
    if {$count == 0} {
        error "Spares: no cells of $module"
    }
    list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

proc spare_area_box {block} {
    if {$::spare_area eq "core"} {
        set box [$block getCoreArea]
        return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    # One region, or the box around several that lie side by side
    set area {}
    foreach name $::spare_area {
        set region [$block findRegion $name]
        if {$region eq "NULL"} {
            error "Spares: no region $name"
        }
        set box [lindex [$region getBoundaries] 0]
        set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[llength $area] == 0} {
            set area $edges
        } else {
            set area [list [expr {min([lindex $area 0], [lindex $edges 0])}] [expr {min([lindex $area 1], [lindex $edges 1])}] \
                [expr {max([lindex $area 2], [lindex $edges 2])}] [expr {max([lindex $area 3], [lindex $edges 3])}]]
        }
    }
    return $area
}

# Each cluster as {name x y}, in database units
proc spare_points {block} {
    set points {}
    if {[info exists ::spare_clusters]} {
        foreach {name module} $::spare_clusters {
            lappend points [list $name {*}[spare_module_centroid $block $module]]
        }
    }

    # Clusters along a strip, spread evenly at its mid-height
    if {[info exists ::spare_line]} {
        lassign [spare_area_box $block] x0 y0 x1 y1
        set pitch [expr {round([dict get $::spare_line pitch] * [$block getDbUnitsPerMicron])}]
        set count [expr {max(1, round(double($x1 - $x0) / $pitch))}]
        set step [expr {double($x1 - $x0) / $count}]
        for {set index 0} {$index < $count} {incr index} {
            set name [format "%s_%02d" [dict get $::spare_line prefix] $index]
            lappend points [list $name [expr {round($x0 + ($index + 0.5) * $step)}] [expr {($y0 + $y1) / 2}]]
        }
    }
    return $points
}

# Where a register will stand, in database units. The first placement
# leaves the ports out, and the later one pulls a register whose data
# input or output meets a port to its pin, so such a register is taken at
# the pin.
proc spare_register_point {inst} {
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [[$term getMTerm] getName] ni {D Q QN}} {
            continue
        }
        foreach port [$net getBTerms] {
            set box [$port getBBox]
            return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    spare_inst_center $inst
}

# Points of a box on a square grid of the given pitch, from half a pitch in,
# in database units
proc spare_grid_points {box pitch} {
    lassign $box x0 y0 x1 y1
    set points {}
    for {set y [expr {$y0 + $pitch / 2}]} {$y < $y1} {incr y $pitch} {
        for {set x [expr {$x0 + $pitch / 2}]} {$x < $x1} {incr x $pitch} {
            lappend points [list $x $y]
        }
    }
    return $points
}

# A level with spare_reach gives every register a placed cluster within
# that distance. The next point is the centroid of the uncovered registers
# near the farthest one, or none once all are covered. Registers and
# cluster centres are {x y} in database units.
proc spare_reach_point {registers centers index} {
    if {![info exists ::spare_reach]} {
        return {}
    }
    set reach [expr {$::spare_reach * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set uncovered {}
    foreach register $registers {
        lassign $register x y
        set nearest ""
        foreach center $centers {
            lassign $center center_x center_y
            set distance [expr {hypot($x - $center_x, $y - $center_y)}]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
            }
        }
        if {$nearest > $reach} {
            lappend uncovered [list $nearest $x $y]
        }
    }
    if {![llength $uncovered]} {
        return {}
    }
    if {$index >= $::spare_reach_limit} {
        error "Spares: [llength $uncovered] registers beyond $::spare_reach um after $index added clusters"
    }
    lassign [lindex [lsort -real -decreasing -index 0 $uncovered] 0] distance far_x far_y
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach register $uncovered {
        lassign $register distance x y
        if {hypot($x - $far_x, $y - $far_y) <= $reach} {
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
    }
    list "reach_$index" [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
}

# ----------------------------------------------------------------------------
# Placement bins
# ----------------------------------------------------------------------------

# Cell area over row area in bins of spare_bin_size, taken from the first
# global placement. Movable cells count by their centre, fixed cells by
# their overlap.
proc spare_bin_use {block size} {
    lassign [spare_area_box $block] x0 y0 x1 y1
    set columns [expr {max(1, int(($x1 - $x0) / $size))}]
    set bins    [expr {max(1, int(($y1 - $y0) / $size))}]
    set width   [expr {double($x1 - $x0) / $columns}]
    set height  [expr {double($y1 - $y0) / $bins}]
    set used {}
    set room {}

    foreach row [$block getRows] {
        set box [$row getBBox]
        spare_add_overlap room $box $x0 $y0 $width $height $columns $bins
    }
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        if {[$inst isFixed]} {
            spare_add_overlap used $box $x0 $y0 $width $height $columns $bins
            continue
        }
        lassign [spare_inst_center $inst] x y
        set column [expr {int(($x - $x0) / $width)}]
        set bin    [expr {int(($y - $y0) / $height)}]
        if {$column < 0 || $column >= $columns || $bin < 0 || $bin >= $bins} {
            continue
        }
        dict incr used [list $column $bin] [expr {[$box dx] * [$box dy]}]
    }
    list $x0 $y0 $width $height $columns $bins $used $room
}

proc spare_add_overlap {variable box x0 y0 width height columns bins} {
    upvar 1 $variable table
    set first_column [expr {max(0, int(([$box xMin] - $x0) / $width))}]
    set last_column  [expr {min($columns - 1, int(([$box xMax] - 1 - $x0) / $width))}]
    set first_bin    [expr {max(0, int(([$box yMin] - $y0) / $height))}]
    set last_bin     [expr {min($bins - 1, int(([$box yMax] - 1 - $y0) / $height))}]
    for {set column $first_column} {$column <= $last_column} {incr column} {
        for {set bin $first_bin} {$bin <= $last_bin} {incr bin} {
            set left   [expr {max([$box xMin], $x0 + $column * $width)}]
            set right  [expr {min([$box xMax], $x0 + ($column + 1) * $width)}]
            set bottom [expr {max([$box yMin], $y0 + $bin * $height)}]
            set top    [expr {min([$box yMax], $y0 + ($bin + 1) * $height)}]
            if {$right > $left && $top > $bottom} {
                dict incr table [list $column $bin] [expr {round(($right - $left) * ($top - $bottom))}]
            }
        }
    }
}

# The least used bin whose centre lies within spare_search of the point;
# returns {x y use}. Use is compared in steps of 5%, and the nearer bin wins
# within a step, so that a cluster does not wander from its region for a
# bin that is hardly emptier.
proc spare_pick_bin {bin_use x y search} {
    lassign $bin_use x0 y0 width height columns bins used room
    set best ""
    for {set column 0} {$column < $columns} {incr column} {
        set center_x [expr {$x0 + ($column + 0.5) * $width}]
        if {abs($center_x - $x) > $search} {
            continue
        }
        for {set bin 0} {$bin < $bins} {incr bin} {
            set center_y [expr {$y0 + ($bin + 0.5) * $height}]
            set distance [expr {hypot($center_x - $x, $center_y - $y)}]
            if {$distance > $search || ![dict exists $room [list $column $bin]]} {
                continue
            }
            set area [dict get $room [list $column $bin]]
            if {$area < 0.5 * $width * $height} {
                continue
            }
            set taken [expr {[dict exists $used [list $column $bin]] ? [dict get $used [list $column $bin]] : 0}]
            set use [expr {double($taken) / $area}]
            set step [expr {round($use * 20)}]
            if {$best eq "" || $step < [lindex $best 0] ||
                ($step == [lindex $best 0] && $distance < [lindex $best 1])} {
                set best [list $step $distance [expr {round($center_x)}] [expr {round($center_y)}] $use]
            }
        }
    }
    if {$best eq ""} {
        error "Spares: no bin within $search of $x $y (database units)"
    }
    lassign $best step distance center_x center_y use
    list $center_x $center_y $use
}

# ----------------------------------------------------------------------------
# Legal sites
# ----------------------------------------------------------------------------

# Taken stretches of each row, by the row's lower edge: fixed cells and
# blockages. Movable cells are left out, since legalization moves them.
proc spare_row_occupancy {block area} {
    lassign $area x0 y0 x1 y1
    set rows {}
    foreach row [$block getRows] {
        dict lappend rows [[$row getBBox] yMin] $row
    }
    set row_ys [lsort -integer [dict keys $rows]]
    set first_y [lindex $row_ys 0]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

    set boxes {}
    foreach inst [$block getInsts] {
        if {[$inst isFixed]} {
            lappend boxes [$inst getBBox]
        }
    }
    foreach blockage [$block getBlockages] {
        lappend boxes [$blockage getBBox]
    }
    set taken {}
    foreach box $boxes {
        if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} {
            continue
        }
        set first [expr {max(0, ([$box yMin] - $first_y) / $row_height)}]
        set last  [expr {([$box yMax] - 1 - $first_y) / $row_height}]
        for {set index $first} {$index <= $last} {incr index} {
            set y [expr {$first_y + $index * $row_height}]
            if {[dict exists $rows $y]} {
                dict lappend taken $y [list [$box xMin] [$box xMax]]
            }
        }
    }
    list $rows $taken
}

# Whether x0 to x1 is free, with no gap of a single site to a neighbour,
# which no cell could fill.
proc spare_span_free {spans x0 x1 site} {
    foreach span $spans {
        lassign $span left right
        if {$x0 < $right && $left < $x1} {
            return 0
        }
        foreach gap [list [expr {$x0 - $right}] [expr {$left - $x1}]] {
            if {$gap > 0 && $gap < 2 * $site} {
                return 0
            }
        }
    }
    return 1
}

# The nearest free stretch of WIDTH to x within the area, in the rows nearest
# to y that the cluster has not used yet; returns {x y orient} or "".
proc spare_find_stretch {occupancy area used_rows x y width} {
    lassign $occupancy rows taken
    lassign $area x0 y0 x1 y1
    set best ""
    foreach row_y [dict keys $rows] {
        if {$row_y in $used_rows} {
            continue
        }
        foreach row [dict get $rows $row_y] {
            set site [$row getSite]
            set site_width [$site getWidth]
            set height [$site getHeight]
            if {$row_y < $y0 || $row_y + $height > $y1} {
                continue
            }
            set dy [expr {abs($row_y + $height / 2 - $y)}]
            if {$best ne "" && $dy >= [lindex $best 0]} {
                continue
            }
            set box [$row getBBox]
            set left  [expr {max([$box xMin], $x0)}]
            set right [expr {min([$box xMax], $x1)}]
            set origin [$box xMin]
            set spans [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : {}}]
            set start [expr {$origin + round(($x - $width / 2.0 - $origin) / $site_width) * $site_width}]
            for {set step 0} {$step < 200} {incr step} {
                set found ""
                foreach candidate [list [expr {$start + $step * $site_width}] [expr {$start - $step * $site_width}]] {
                    if {$candidate < $left || $candidate + $width > $right} {
                        continue
                    }
                    if {[spare_span_free $spans $candidate [expr {$candidate + $width}] $site_width]} {
                        set found $candidate
                        break
                    }
                }
                if {$found ne ""} {
                    set cost [expr {abs($found + $width / 2.0 - $x) + $dy}]
                    if {$best eq "" || $cost < [lindex $best 0]} {
                        set best [list $cost $found $row_y [$row getOrient]]
                    }
                    break
                }
            }
        }
    }
    if {$best eq ""} {
        return ""
    }
    lrange $best 1 end
}

# ----------------------------------------------------------------------------
# Cells of one cluster
# ----------------------------------------------------------------------------
proc spare_master {db name} {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        error "Spares: no cell $name in the libraries"
    }
    return $master
}

proc spare_port_net {block port} {
    set term [$block findBTerm $port]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        error "Spares: no net on port $port"
    }
    $term getNet
}

proc spare_output {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    error "Spares: [$inst getName] has no output"
}

proc spare_inputs {inst} {
    set inputs {}
    foreach term [$inst getITerms] {
        if {[$term isInputSignal]} {
            lappend inputs $term
        }
    }
    return $inputs
}

# Creates the cluster at x y and returns {gates flops}.
proc spare_build_cluster {block name x y with_ring occupancy area} {
    upvar 1 $occupancy rows_taken
    set db [ord::get_db]
    set prefix "spare_$name"

    # Tie cells and their nets
    set gates {}
    set ties {}
    foreach {level cell} [list high $::spare_tie_high low $::spare_tie_low] {
        set tie [odb::dbInst_create $block [spare_master $db $cell] "${prefix}_tie_${level}_0"]
        set net [odb::dbNet_create $block "${prefix}_tie_${level}_net"]
        [spare_output $tie] connect $net
        dict set ties $level $net
        lappend gates $tie
    }

    # Gates, every input tied
    foreach {function cell count level} $::spare_gates {
        for {set index 0} {$index < $count} {incr index} {
            set gate [odb::dbInst_create $block [spare_master $db $cell] "${prefix}_${function}_$index"]
            foreach term [spare_inputs $gate] {
                $term connect [dict get $ties $level]
            }
            lappend gates $gate
        }
    }

    # Flops on the ungated root nets of their clocks, data tied low
    set flop_table $::spare_flops
    if {$with_ring} {
        lappend flop_table {*}$::spare_ring_flops
    }
    set flops {}
    foreach {function cell clock count} $flop_table {
        for {set index 0} {$index < $count} {incr index} {
            set flop [odb::dbInst_create $block [spare_master $db $cell] "${prefix}_${function}_$index"]
            [$flop findITerm CLK] connect [spare_port_net $block $clock]
            [$flop findITerm D] connect [dict get $ties low]
            set enable [$flop findITerm SE]
            if {$enable ne "NULL"} {
                $enable connect [$block findNet $::spare_scan_enable]
            }
            lappend flops $flop
        }
    }

    # Gates and ties in stretches of spare_rows rows around the point
    set total 0
    foreach gate $gates {
        incr total [[$gate getMaster] getWidth]
    }
    set share [expr {double($total) / $::spare_rows}]
    set groups {}
    set group {}
    set filled 0
    foreach gate $gates {
        lappend group $gate
        incr filled [[$gate getMaster] getWidth]
        if {$filled >= $share * ([llength $groups] + 1) && [llength $groups] < $::spare_rows - 1} {
            lappend groups $group
            set group {}
        }
    }
    if {[llength $group]} {
        lappend groups $group
    }

    set used_rows {}
    foreach group $groups {
        set width 0
        foreach gate $group {
            incr width [[$gate getMaster] getWidth]
        }
        set stretch [spare_find_stretch $rows_taken $area $used_rows $x $y $width]
        if {$stretch eq ""} {
            error "Spares: no room for cluster $name near $x $y (database units)"
        }
        lassign $stretch left row_y orient
        lappend used_rows $row_y
        set taken [lindex $rows_taken 1]
        foreach gate $group {
            $gate setOrient $orient
            $gate setLocation $left $row_y
            $gate setPlacementStatus FIRM
            set right [expr {$left + [[$gate getMaster] getWidth]}]
            dict lappend taken $row_y [list $left $right]
            set left $right
        }
        lset rows_taken 1 $taken
    }

    # Flops start at the point and are legalized with the design.
    set row [lindex [$block getRows] 0]
    set row_height [[$row getSite] getHeight]
    set flop_y [expr {$y - $row_height / 2}]
    set flop_x $x
    foreach flop $flops {
        $flop setLocation $flop_x $flop_y
        $flop setPlacementStatus PLACED
        # A level whose fences split the area names the group by place.
        if {[llength [info procs fence_group_at]]} {
            [fence_group_at $block $flop_x $flop_y] addInst $flop
        } elseif {[info exists ::spare_group]} {
            [$block findGroup $::spare_group] addInst $flop
        }
        incr flop_x [[$flop getMaster] getWidth]
    }
    list $gates $flops
}

# ----------------------------------------------------------------------------
# Stage
# ----------------------------------------------------------------------------
proc insert_spare_cells {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set points [spare_points $block]
    if {![llength $points]} {
        error "Spares: no clusters are set"
    }

    # The ring extras go to the cluster nearest the ring segment's centroid.
    lassign [spare_module_centroid $block $::spare_ring_module] ring_x ring_y
    set ring_cluster ""
    set nearest ""
    foreach point $points {
        lassign $point name x y
        set distance [expr {hypot($x - $ring_x, $y - $ring_y)}]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
            set ring_cluster $name
        }
    }

    set bin_use [spare_bin_use $block [expr {round($::spare_bin_size * $dbu)}]]
    set area [spare_area_box $block]
    set occupancy [spare_row_occupancy $block $area]
    set search [expr {$::spare_search * $dbu}]

    # Clusters, with their table in the log and in spares.rpt
    set report [open $::env(BUILD_DIR)/spares.rpt w]
    set header [format "%-10s %8s %8s  %8s %8s  %5s  %5s %5s" \
        cluster point_x point_y placed_x placed_y use fixed flops]
    puts $header
    puts $report $header
    set fixed_gates {}
    set total_gates 0
    set total_flops 0
    if {[info exists ::spare_reach_grid]} {
        set registers [spare_grid_points $area [expr {round($::spare_reach_grid * $dbu)}]]
    } else {
        set registers [lmap inst [$block getInsts] {
            expr {[[$inst getMaster] isSequential] ? [spare_register_point $inst] : [continue]}
        }]
    }
    set centers {}
    set configured [llength $points]
    for {set index 0} {1} {incr index} {
        if {$index == [llength $points]} {
            set point [spare_reach_point $registers $centers [expr {$index - $configured}]]
            if {![llength $point]} {
                break
            }
            lappend points $point
        }
        lassign [lindex $points $index] name x y
        lassign [spare_pick_bin $bin_use $x $y $search] bin_x bin_y use
        lassign [spare_build_cluster $block $name $bin_x $bin_y [expr {$name eq $ring_cluster}] occupancy $area] \
            gates flops
        lappend fixed_gates {*}$gates
        incr total_gates [llength $gates]
        incr total_flops [llength $flops]
        set sum_x 0
        set sum_y 0
        foreach gate $gates {
            lassign [spare_inst_center $gate] gate_x gate_y
            incr sum_x $gate_x
            incr sum_y $gate_y
        }
        lappend centers [list [expr {$sum_x / [llength $gates]}] [expr {$sum_y / [llength $gates]}]]
        set line [format "%-10s %8.2f %8.2f  %8.2f %8.2f  %4.0f%%  %5d %5d" $name \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
            [expr {double($sum_x) / [llength $gates] / $dbu}] [expr {double($sum_y) / [llength $gates] / $dbu}] \
            [expr {100.0 * $use}] [llength $gates] [llength $flops]]
        puts $line
        puts $report $line
    }

    # The database refuses to connect a pin of a dont_touch cell or net, so
    # the supplies are joined first and the gates and tie nets are marked
    # last. The flops stay free for the tree builder.
    global_connect
    foreach gate $fixed_gates {
        $gate setDoNotTouch 1
        foreach term [$gate getITerms] {
            if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
                [$term getNet] setDoNotTouch 1
            }
        }
    }

    set line "Spares: [llength $points] clusters, $total_gates gates and tie cells fixed,\
        $total_flops flops, ring extras in $ring_cluster"
    puts $line
    puts $report $line
    close $report
}
