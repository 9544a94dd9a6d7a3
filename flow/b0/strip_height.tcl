# ============================================================================
# strip_height.tcl
# Horizontal track demand and supply across the strip
# ============================================================================

source flow/mma_top/setup.tcl

# ----------------------------------------------------------------------------
# Global routes of the grade's clock-tree database
# ----------------------------------------------------------------------------

# The settings are those of the route stage, so that the usage is what the
# router started from.
set ::clock_tree_built 1
open_top_stage cts both
set_propagated_clock [all_clocks]
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_iterations 50 -congestion_report_file $::env(BUILD_DIR)/strip.congestion.rpt
write_guides $::env(BUILD_DIR)/strip.guide

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Strip and horizontal layers
# ----------------------------------------------------------------------------
set strip_region [$block findRegion strip]
if {$strip_region eq "NULL"} {
    error "Strip height: no region strip in the database"
}
set strip_box    [lindex [$strip_region getBoundaries] 0]
set strip_bottom [$strip_box yMin]
set die_top      [[$block getDieArea] yMax]
set die_width    [[$block getDieArea] dx]
set row_height   [[[lindex [$block getRows] 0] getSite] getHeight]

proc layer_range {range} {
    lassign [split $range -] low high
    set layers {}
    foreach layer [$::tech getLayers] {
        if {[$layer getType] ne "ROUTING"} {
            continue
        }
        set level [$layer getRoutingLevel]
        set lowest [[$::tech findLayer $low] getRoutingLevel]
        set highest [[$::tech findLayer $high] getRoutingLevel]
        if {$level >= $lowest && $level <= $highest} {
            lappend layers $layer
        }
    }
    return $layers
}

set horizontal {}
foreach layer [layer_range $signal_layers] {
    if {[$layer getDirection] eq "HORIZONTAL"} {
        lappend horizontal [$layer getName]
    }
}
set clock_horizontal {}
foreach layer [layer_range $clock_layers] {
    if {[$layer getDirection] eq "HORIZONTAL"} {
        lappend clock_horizontal [$layer getName]
    }
}

# ----------------------------------------------------------------------------
# Gcell columns and the gcell rows of the strip
# ----------------------------------------------------------------------------
set grid    [$block getGCellGrid]
set grid_x  [$grid getGridX]
set grid_y  [$grid getGridY]
set columns [llength $grid_x]
lappend grid_x [[$block getDieArea] xMax]
lappend grid_y $die_top

# A gcell row belongs to the strip when its centre lies in it.
set strip_rows {}
for {set j 0} {$j < [llength $grid_y] - 1} {incr j} {
    set centre [expr {([lindex $grid_y $j] + [lindex $grid_y $j+1]) / 2}]
    if {$centre >= $strip_bottom && $centre < $die_top} {
        lappend strip_rows $j
    }
}
if {![llength $strip_rows]} {
    error "Strip height: no gcell row in the strip"
}
set first_row [lindex $strip_rows 0]
set last_row  [lindex $strip_rows end]

# ----------------------------------------------------------------------------
# Demand from the guides
# ----------------------------------------------------------------------------

# A guide box on a horizontal layer that spans gcells a to b takes one track
# at each gcell boundary from a to b. A column's demand is the sum over the
# strip's gcell rows at its east boundary, as the router counts edge usage.
proc column_of {x} {
    set low 0
    set high [expr {$::columns - 1}]
    while {$low < $high} {
        set middle [expr {($low + $high + 1) / 2}]
        if {[lindex $::grid_x $middle] <= $x} {
            set low $middle
        } else {
            set high [expr {$middle - 1}]
        }
    }
    return $low
}

set clock_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        dict set clock_nets [string map {\\ {}} [$net getName]] 1
    }
}

foreach layer $horizontal {
    for {set i 0} {$i < $columns} {incr i} {
        set demand($layer,$i) 0
        set clock_demand($layer,$i) 0
    }
}

set guide_file [open $::env(BUILD_DIR)/strip.guide r]
set net ""
set guide_boxes 0
set strip_low  [lindex $grid_y $first_row]
set strip_high [lindex $grid_y $last_row+1]
while {[gets $guide_file line] >= 0} {
    set line [string trim $line]
    if {$line eq "(" || $line eq ")"} {
        continue
    }
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] == 1} {
        set net [string map {\\ {}} $line]
        set is_clock [dict exists $clock_nets $net]
        continue
    }
    if {[llength $fields] != 5 || $net eq ""} {
        error "Strip height: guide line '$line' not understood"
    }
    incr guide_boxes
    lassign $fields x0 y0 x1 y1 layer
    if {![info exists demand($layer,0)]} {
        continue
    }
    set centre [expr {($y0 + $y1) / 2}]
    if {$centre < $strip_low || $centre >= $strip_high} {
        continue
    }
    set first [column_of [expr {$x0 + 1}]]
    set last  [column_of [expr {$x1 - 1}]]
    for {set i $first} {$i < $last} {incr i} {
        incr demand($layer,$i)
        if {$is_clock} {
            incr clock_demand($layer,$i)
        }
    }
}
close $guide_file
if {!$guide_boxes || ![dict size $clock_nets]} {
    error "Strip height: $guide_boxes guide boxes and [dict size $clock_nets] clock nets"
}

# ----------------------------------------------------------------------------
# Free tracks above the strip's south edge
# ----------------------------------------------------------------------------

# A track is taken by a supply shape of its layer, a rail, a strap or the
# pad of a via between them, when a wire on it would come closer than the
# layer's spacing. The supply grid of a lower strip is the same, because
# every strap and rail steps from the die origin.
proc supply_shapes {layer_name} {
    set boxes {}
    foreach net [$::block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box yMax] <= $::strip_bottom || [$box yMin] >= $::die_top} {
                    continue
                }
                if {![$box isVia]} {
                    if {[[$box getTechLayer] getName] eq $layer_name} {
                        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    }
                    continue
                }
                set via [$box getBlockVia]
                if {$via eq "NULL"} {
                    set via [$box getTechVia]
                }
                lassign [$box getViaXY] x y
                foreach shape [$via getBoxes] {
                    set layer [$shape getTechLayer]
                    if {$layer ne "NULL" && [$layer getName] eq $layer_name} {
                        lappend boxes [list [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] \
                            [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]]
                    }
                }
            }
        }
    }
    return $boxes
}

foreach layer $horizontal {
    set layer_object [$tech findLayer $layer]
    set keep_out [expr {[$layer_object getSpacing] + [$layer_object getWidth] / 2}]
    set tracks [$block findTrackGrid $layer_object]
    set track_y {}
    foreach y [$tracks getGridY] {
        if {$y >= $strip_bottom && $y < $die_top} {
            lappend track_y $y
        }
    }
    set track_count($layer) [llength $track_y]

    # Blocked spans of each column
    array unset spans
    for {set i 0} {$i < $columns} {incr i} {
        set spans($i) {}
    }
    foreach box [supply_shapes $layer] {
        lassign $box bx0 by0 bx1 by1
        set span [list [expr {$by0 - $keep_out}] [expr {$by1 + $keep_out}]]
        for {set i [column_of $bx0]} {$i < $columns && [lindex $grid_x $i] < $bx1} {incr i} {
            lappend spans($i) $span
        }
    }

    # Free tracks of each column, as offsets from the strip's south edge.
    # Most columns see the same shapes, so each set of spans is worked once.
    array unset free_by_spans
    for {set i 0} {$i < $columns} {incr i} {
        set key [lsort -unique $spans($i)]
        if {![info exists free_by_spans($key)]} {
            set free {}
            foreach y $track_y {
                set blocked 0
                foreach span $key {
                    if {$y > [lindex $span 0] && $y < [lindex $span 1]} {
                        set blocked 1
                        break
                    }
                }
                if {!$blocked} {
                    lappend free [expr {$y - $strip_bottom}]
                }
            }
            set free_by_spans($key) $free
        }
        set free_tracks($layer,$i) $free_by_spans($key)
    }
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

# One line a layer and column: its east boundary, the demand, the clock
# nets' demand and the free tracks by offset from the strip's south edge.
# The report script derives the height from them.
set figures [open $::env(BUILD_DIR)/strip_route.txt w]
puts $figures [format "strip_bottom %.3f" [expr {double($strip_bottom) / $dbu}]]
puts $figures [format "die_top %.3f" [expr {double($die_top) / $dbu}]]
puts $figures [format "die_width %.3f" [expr {double($die_width) / $dbu}]]
puts $figures [format "row_height %.3f" [expr {double($row_height) / $dbu}]]
puts $figures [format "gcell_rows %d %.3f %.3f" [llength $strip_rows] \
    [expr {double($strip_low) / $dbu}] [expr {double($strip_high) / $dbu}]]
puts $figures "route_adjustment $route_adjustment"
puts $figures "signal_layers $signal_layers $horizontal"
puts $figures "clock_layers $clock_layers $clock_horizontal"
foreach layer $horizontal {
    set layer_object [$tech findLayer $layer]
    puts $figures [format "layer %s pitch %.3f tracks %d" $layer \
        [expr {double([$layer_object getPitch]) / $dbu}] $track_count($layer)]
}
foreach layer $horizontal {
    for {set i 0} {$i < $columns} {incr i} {
        set offsets [lmap y $free_tracks($layer,$i) { expr {$y / double($dbu)} }]
        puts $figures [format "column %s %d %.3f %d %d %s" $layer $i \
            [expr {double([lindex $grid_x $i+1]) / $dbu}] \
            $demand($layer,$i) $clock_demand($layer,$i) [join $offsets ,]]
    }
}
close $figures
puts "Strip height: route figures of [llength $horizontal] layers and $columns columns written"
