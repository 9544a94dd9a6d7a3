# ============================================================================
# eco_edit.tcl
# Functional ECO edits on a routed database
# ============================================================================

# Needs: scan_flop_map, scan_chains, and the edit list of eco_diff.py with
# eco_registers, eco_cells and eco_moves.

# ----------------------------------------------------------------------------
# Database lists
# ----------------------------------------------------------------------------
proc eco_write_cells {file} {
    set channel [open $file w]
    foreach inst [[ord::get_db_block] getInsts] {
        puts $channel "[$inst getName] [[$inst getMaster] getName]"
    }
    close $channel
}

proc eco_write_list {file names} {
    set channel [open $file w]
    foreach name [lsort $names] {
        puts $channel $name
    }
    close $channel
}

proc eco_is_fill {inst} {
    regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]
}

proc eco_is_register {inst} {
    expr {[[$inst getMaster] findMTerm CLK] ne "NULL"}
}

proc eco_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc eco_distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Every instance's place and master at the start, to find what moved
proc eco_snapshot {} {
    set places {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    }
    return $places
}

# ----------------------------------------------------------------------------
# Nets of the edit list
# ----------------------------------------------------------------------------

# An input port's logic starts behind its port buffer, where it has one.
proc eco_port_net {name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        set port [$block findBTerm [string map {[ \\[ ] \\]} $name]]
    }
    if {$port eq "NULL"} {
        error "ECO: no port $name"
    }
    set net [$port getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        set terms [$net getITerms]
        if {[llength $terms] != 1} {
            return $net
        }
        set inst [[lindex $terms 0] getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return $net
        }
        set net [[$inst findITerm Y] getNet]
        if {[string match input* [$inst getName]]} {
            return $net
        }
    }
    return $net
}

proc eco_touch {net} {
    if {$net ne "NULL"} {
        dict set ::eco_touched [$net getName] 1
    }
}

proc eco_net {reference} {
    set block [ord::get_db_block]
    lassign $reference kind first second
    switch $kind {
        new {
            set name "$::eco_prefix$first"
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $name]
            }
            return $net
        }
        port {
            return [eco_port_net $first]
        }
        reg - old {
            set inst [$block findInst $first]
            if {$inst eq "NULL"} {
                error "ECO: no instance $first in the database"
            }
            set term [$inst findITerm $second]
            set net [$term getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "$::eco_prefix[incr ::eco_extra_nets]_out"]
                $term connect $net
            }
            return $net
        }
    }
    error "ECO: unknown net reference $reference"
}

proc eco_connect {inst pin net} {
    set term [$inst findITerm $pin]
    if {$term eq "NULL"} {
        error "ECO: [$inst getName] has no pin $pin"
    }
    set old [$term getNet]
    if {$old ne "NULL"} {
        eco_touch $old
        $term disconnect
    }
    $term connect $net
    eco_touch $net
}

# ----------------------------------------------------------------------------
# Cells, registers and moved pins
# ----------------------------------------------------------------------------
proc eco_apply {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set ::eco_new_insts {}
    set ::eco_new_registers {}
    set ::eco_touched {}
    set ::eco_extra_nets 0

    foreach cell $::eco_cells {
        lassign $cell name master_name connections
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "ECO: no master $master_name"
        }
        set inst [odb::dbInst_create $block $master $name]
        foreach connection $connections {
            lassign $connection pin reference
            eco_connect $inst $pin [eco_net $reference]
        }
        lappend ::eco_new_insts $inst
    }

    # Scan flops as the scan swap makes them, the synchroniser flops plain
    foreach register $::eco_registers {
        lassign $register name master_name kind clock connections
        if {$kind eq "scan"} {
            if {![dict exists $::scan_flop_map $master_name]} {
                error "ECO: no scan flop for $master_name of $name"
            }
            set master_name [dict get $::scan_flop_map $master_name]
        }
        set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
        foreach connection $connections {
            lassign $connection pin reference
            eco_connect $inst $pin [eco_net $reference]
        }
        lappend ::eco_new_insts $inst
        lappend ::eco_new_registers [list $inst $kind $clock]
    }

    foreach move $::eco_moves {
        if {[lindex $move 0] eq "pin"} {
            lassign $move kind name pin reference
            set inst [$block findInst $name]
            eco_connect $inst $pin [eco_net $reference]
            puts "ECO: $name/$pin moved to [[eco_net $reference] getName]"
        } else {
            lassign $move kind name reference
            eco_move_output $name [eco_net $reference]
        }
    }
}

# An output port keeps its port buffer, whose input takes the new cone.
proc eco_move_output {name net} {
    set port [[ord::get_db_block] findBTerm $name]
    set port_net [$port getNet]
    foreach term [$port_net getITerms] {
        if {[$term isOutputSignal]} {
            set driver [$term getInst]
            if {[string match output* [$driver getName]]} {
                eco_connect $driver A $net
                puts "ECO: output $name takes [$net getName] behind [$driver getName]"
                return
            }
        }
    }
    eco_touch $port_net
    $port disconnect
    $port connect $net
    eco_touch $net
    puts "ECO: output $name takes [$net getName]"
}

# ----------------------------------------------------------------------------
# Sweep
# ----------------------------------------------------------------------------

# A gate is dead when none of its outputs drives a pin or a port. Registers,
# clock tree cells, port buffers, taps, fill and decap always stay.
proc eco_sweep {} {
    set block [ord::get_db_block]
    set swept {}
    set pending [dict keys $::eco_touched]
    while {[llength $pending]} {
        set next {}
        foreach name [lsort -unique $pending] {
            set net [$block findNet $name]
            if {$net eq "NULL" || [llength [$net getBTerms]]} {
                continue
            }
            set driver ""
            set loads 0
            foreach term [$net getITerms] {
                if {[$term isOutputSignal]} {
                    set driver [$term getInst]
                } else {
                    incr loads
                }
            }
            if {$loads || $driver eq "" || [eco_keeps $driver]} {
                continue
            }
            set dead 1
            foreach term [$driver getITerms] {
                set output [$term getNet]
                if {[$term isOutputSignal] && $output ne "NULL"} {
                    if {[llength [$output getBTerms]] || [llength [$output getITerms]] > 1} {
                        set dead 0
                    }
                }
            }
            if {!$dead} {
                continue
            }
            foreach term [$driver getITerms] {
                set other [$term getNet]
                if {$other ne "NULL" && [$other getSigType] eq "SIGNAL"} {
                    lappend next [$other getName]
                    eco_touch $other
                }
            }
            lappend swept [$driver getName]
            odb::dbInst_destroy $driver
            if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
                odb::dbNet_destroy $net
                dict unset ::eco_touched $name
            }
        }
        set pending $next
    }
    puts "ECO: [llength $swept] dead gates swept"
    return $swept
}

proc eco_keeps {inst} {
    set master [[$inst getMaster] getName]
    if {[eco_is_register $inst] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        return 1
    }
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]]} {
            return 1
        }
    }
    return [string match clkbuf* [$inst getName]]
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# A new cell goes to the mean place of the placed pins that it connects,
# new cells counted once they have a place.
proc eco_targets {} {
    set targets {}
    for {set round 0} {$round < 12} {incr round} {
        foreach inst $::eco_new_insts {
            set x 0
            set y 0
            set count 0
            foreach term [$inst getITerms] {
                set net [$term getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                    continue
                }
                # High-fanout nets say little about where a cell belongs.
                set others [$net getITerms]
                if {[llength $others] > 24} {
                    continue
                }
                foreach other $others {
                    set peer [$other getInst]
                    if {$peer eq $inst} {
                        continue
                    }
                    if {[dict exists $targets [$peer getName]]} {
                        lassign [dict get $targets [$peer getName]] px py
                    } elseif {[$peer isPlaced]} {
                        lassign [eco_centre $peer] px py
                    } else {
                        continue
                    }
                    incr x $px
                    incr y $py
                    incr count
                }
                foreach port [$net getBTerms] {
                    set box [$port getBBox]
                    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
                    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
                    incr count
                }
            }
            if {$count} {
                dict set targets [$inst getName] [list [expr {$x / $count}] [expr {$y / $count}]]
            }
        }
    }

    # A synchroniser's flops share one place, so that they sit side by side
    # on one clock leaf and the short path between them sees no skew.
    set groups {}
    foreach entry $::eco_new_registers {
        lassign $entry inst kind
        set name [$inst getName]
        if {$kind eq "plain" && [dict exists $targets $name]} {
            dict lappend groups [file dirname $name] $name
        }
    }
    dict for {group names} $groups {
        set x 0
        set y 0
        foreach name $names {
            lassign [dict get $targets $name] px py
            incr x $px
            incr y $py
        }
        set place [list [expr {$x / [llength $names]}] [expr {$y / [llength $names]}]]
        foreach name $names {
            dict set targets $name $place
        }
    }
    return $targets
}

# Each row's taken stretches, fill and decap left out, since the new cells
# may take their place.
proc eco_row_occupancy {} {
    set block [ord::get_db_block]
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict set rows [$box yMin] [list $row {}]
    }
    set taken {}
    set fill {}
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        if {[eco_is_fill $inst]} {
            dict lappend fill [$box yMin] [list [$box xMin] [$box xMax] $inst]
        } else {
            for {set y [$box yMin]} {$y < [$box yMax]} {incr y} {
                if {[dict exists $rows $y]} {
                    dict lappend taken $y [list [$box xMin] [$box xMax]]
                }
            }
        }
    }
    return [list $rows $taken $fill]
}

proc eco_free {spans x0 x1} {
    foreach span $spans {
        if {$x0 < [lindex $span 1] && [lindex $span 0] < $x1} {
            return 0
        }
    }
    return 1
}

# Each new cell takes the nearest free stretch of a row, where only fill or
# decap stands, and those fill and decap cells are taken out.
proc eco_place {targets} {
    set block [ord::get_db_block]
    lassign [eco_row_occupancy] rows taken fill
    set core [$block getCoreArea]
    set removed {}
    set row_ys [lsort -integer [dict keys $rows]]

    # A level with a fence keeps its new logic inside it.
    if {[info exists ::eco_region]} {
        set area [lindex [[$block findRegion $::eco_region] getBoundaries] 0]
        set row_ys [lmap y $row_ys { expr {$y >= [$area yMin] && $y < [$area yMax] ? $y : [continue]} }]
    }
    foreach inst $::eco_new_insts {
        set name [$inst getName]
        if {[dict exists $targets $name]} {
            lassign [dict get $targets $name] tx ty
        } else {
            lassign [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]] tx ty
        }
        set width [[$inst getMaster] getWidth]
        set height [[$inst getMaster] getHeight]
        set best ""
        foreach y $row_ys {
            set dy [expr {abs($y + $height / 2 - $ty)}]
            if {$best ne "" && $dy >= [lindex $best 0]} {
                continue
            }
            lassign [dict get $rows $y] row
            set site [[$row getSite] getWidth]
            set origin [lindex [$row getOrigin] 0]
            set row_end [[$row getBBox] xMax]
            set spans [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
            set start [expr {$origin + (($tx - $width / 2 - $origin) / $site) * $site}]
            for {set step 0} {$step < 400} {incr step} {
                set found ""
                foreach x [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
                    if {$x < $origin || $x + $width > $row_end} {
                        continue
                    }
                    if {[eco_free $spans $x [expr {$x + $width}]]} {
                        set found $x
                        break
                    }
                }
                if {$found ne ""} {
                    set cost [expr {abs($found + $width / 2 - $tx) + $dy}]
                    if {$best eq "" || $cost < [lindex $best 0]} {
                        set best [list $cost $y $found [$row getOrient]]
                    }
                    break
                }
                if {$best ne "" && $step * $site + $dy >= [lindex $best 0]} {
                    break
                }
            }
        }
        if {$best eq ""} {
            error "ECO: no room for $name"
        }
        lassign $best cost y x orient
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        dict lappend taken $y [list $x [expr {$x + $width}]]
        if {[dict exists $fill $y]} {
            set kept {}
            foreach piece [dict get $fill $y] {
                lassign $piece x0 x1 filler
                if {$x < $x1 && $x0 < $x + $width} {
                    lappend removed [$filler getName]
                    odb::dbInst_destroy $filler
                } else {
                    lappend kept $piece
                }
            }
            dict set fill $y $kept
        }
    }
    puts "ECO: [llength $::eco_new_insts] new cells placed, [llength $removed] fill and decap cells taken out"
    return $removed
}

# Only the new cells may move in legalisation.
proc eco_legalise {} {
    set block [ord::get_db_block]
    set new_names {}
    foreach inst $::eco_new_insts {
        dict set new_names [$inst getName] 1
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_names [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# ----------------------------------------------------------------------------
# Clock and scan enable of new registers
# ----------------------------------------------------------------------------

# Leaf nets of a clock tree: nets under the root, through clock buffers but
# not through gates, that clock a register.
proc eco_clock_leaves {root} {
    set leaves {}
    set pending [list $root]
    set seen {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        set sinks 0
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                continue
            }
            set inst [$term getInst]
            set master [[$inst getMaster] getName]
            if {[[$term getMTerm] getName] eq "CLK" && ![string match ICG* $master]} {
                incr sinks
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            }
        }
        if {$sinks} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc eco_clock_root {clock} {
    set block [ord::get_db_block]
    lassign $clock kind name
    if {$kind eq "port"} {
        return [[$block findBTerm $name] getNet]
    }
    set gate [$block findInst $name]
    if {$gate eq "NULL"} {
        error "ECO: no clock gate $name"
    }
    return [[$gate findITerm GCLK] getNet]
}

# The nearest leaf by its nearest register
proc eco_nearest_leaf {leaves place} {
    set best ""
    foreach net $leaves {
        foreach term [$net getITerms] {
            if {[[$term getMTerm] getName] ne "CLK"} {
                continue
            }
            set d [eco_distance $place [eco_centre [$term getInst]]]
            if {$best eq "" || $d < [lindex $best 0]} {
                set best [list $d $net]
            }
        }
    }
    return [lindex $best 1]
}

proc eco_hook_registers {} {
    set block [ord::get_db_block]
    set sinks {}
    set scan_flops {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]] && [lsearch -exact $::eco_new_insts $inst] < 0} {
            lappend scan_flops $inst
        }
    }
    foreach entry $::eco_new_registers {
        lassign $entry inst kind clock
        set place [eco_centre $inst]
        set leaf [eco_nearest_leaf [eco_clock_leaves [eco_clock_root $clock]] $place]
        if {$leaf eq ""} {
            error "ECO: no clock leaf for [$inst getName] under $clock"
        }
        eco_connect $inst CLK $leaf
        lappend sinks "[$inst getName] [$leaf getName]"
        if {$kind ne "scan"} {
            continue
        }
        set nearest ""
        foreach flop $scan_flops {
            set d [eco_distance $place [eco_centre $flop]]
            if {$nearest eq "" || $d < [lindex $nearest 0]} {
                set nearest [list $d $flop]
            }
        }
        eco_connect $inst SE [[[lindex $nearest 1] findITerm SE] getNet]
    }
    foreach sink $sinks {
        puts "ECO: clock sink $sink"
    }
    return $sinks
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# The next chain element behind a net: a scan input or a scan output port,
# through buffers and the inverter pairs that repair put on some links.
proc eco_chain_next {net} {
    set pending [list $net]
    for {set depth 0} {$depth < 16 && [llength $pending]} {incr depth} {
        set next {}
        foreach net $pending {
            foreach port [$net getBTerms] {
                if {[string match scan_out* [$port getName]]} {
                    return [list port $port]
                }
            }
            foreach term [$net getITerms] {
                if {[$term isOutputSignal]} {
                    continue
                }
                set inst [$term getInst]
                if {[[$term getMTerm] getName] eq "SI"} {
                    return [list flop $inst]
                }
                if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
                    lappend next [[$inst findITerm Y] getNet]
                }
            }
        }
        set pending $next
    }
    return ""
}

proc eco_trace_chains {} {
    set block [ord::get_db_block]
    set chains {}
    foreach chain $::scan_chains {
        lassign $chain clock index
        set net [[$block findBTerm "scan_in\[$index\]"] getNet]
        set flops {}
        while {1} {
            set next [eco_chain_next $net]
            if {$next eq ""} {
                error "ECO: scan chain $index breaks after [llength $flops] flops"
            }
            if {[lindex $next 0] eq "port"} {
                break
            }
            set flop [lindex $next 1]
            lappend flops $flop
            set net [[$flop findITerm QN] getNet]
        }
        dict set chains $index $flops
    }
    return $chains
}

# Port behind a register's clock, through buffers and clock gates
proc eco_clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach port [$net getBTerms] {
            return [$port getName]
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        set net [$input getNet]
    }
    return ""
}

# Each new scan flop goes into the nearest chain of its clock, just ahead
# of the nearest chain flop on its own clock leaf (or else the nearest one),
# so that the new link sees no skew between leaves.
proc eco_stitch {} {
    set chains [eco_trace_chains]
    set report {}
    foreach entry $::eco_new_registers {
        lassign $entry inst kind clock
        if {$kind ne "scan"} {
            continue
        }
        set port [eco_clock_port $inst]
        set place [eco_centre $inst]
        set leaf [[$inst findITerm CLK] getNet]
        set best ""
        foreach chain $::scan_chains {
            lassign $chain chain_clock index
            if {$chain_clock ne $port} {
                continue
            }
            foreach flop [dict get $chains $index] {
                set d [eco_distance $place [eco_centre $flop]]
                if {[[$flop findITerm CLK] getNet] ne $leaf} {
                    incr d 1000000000
                }
                if {$best eq "" || $d < [lindex $best 0]} {
                    set best [list $d $index $flop]
                }
            }
        }
        if {$best eq ""} {
            error "ECO: no scan chain on $port for [$inst getName]"
        }
        lassign $best d index flop
        set link [[$flop findITerm SI] getNet]
        eco_connect $flop SI [[$inst findITerm QN] getNet]
        eco_connect $inst SI $link
        set flops [dict get $chains $index]
        set position [lsearch -exact $flops $flop]
        dict set chains $index [linsert $flops $position $inst]
        lappend report "[$inst getName] chain $index ahead of [$flop getName]"
    }
    foreach line $report {
        puts "ECO scan: $line"
    }

    # Trace again, so that the lengths come from the wiring itself
    set chains [eco_trace_chains]
    set channel [open $::env(BUILD_DIR)/scan_chains.rpt w]
    dict for {index flops} $chains {
        puts "ECO scan: chain $index has [llength $flops] flops"
        foreach flop $flops {
            puts $channel "$index [$flop getName]"
        }
    }
    close $channel
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Nets whose pins changed lose their wires, and so do the nets of the cells
# beside new cells, which can lose their access points.
proc eco_unroute {names} {
    set block [ord::get_db_block]
    set count 0
    foreach name [lsort -unique $names] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr count
    }
    return $count
}

proc eco_neighbour_nets {halo} {
    set block [ord::get_db_block]
    set names {}
    set boxes [lmap inst $::eco_new_insts { $inst getBBox }]
    foreach inst [$block getInsts] {
        if {[eco_is_fill $inst] || [lsearch -exact $::eco_new_insts $inst] >= 0} {
            continue
        }
        set box [$inst getBBox]
        foreach other $boxes {
            if {[$box xMin] < [$other xMax] + $halo && [$other xMin] - $halo < [$box xMax] &&
                [$box yMin] < [$other yMax] + $halo && [$other yMin] - $halo < [$box yMax]} {
                foreach term [$inst getITerms] {
                    set net [$term getNet]
                    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                        lappend names [$net getName]
                    }
                }
                break
            }
        }
    }
    return $names
}

proc eco_changed_nets {} {
    set names [dict keys $::eco_touched]
    foreach inst $::eco_new_insts {
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                lappend names [$net getName]
            }
        }
    }
    lsort -unique $names
}

proc eco_route {build_dir} {
    set rerouted [eco_changed_nets]
    eco_unroute $rerouted
    global_route -end_incremental

    # A detailed route can stop on pins without access next to new cells, on
    # nets that were not touched. Their wires then go too, and it runs again.
    if {[catch {
        detailed_route \
            -bottom_routing_layer $::route_bottom_layer \
            -top_routing_layer $::route_top_layer \
            -output_drc $build_dir/eco1_route.drc.rpt
    } message]} {
        puts "ECO: detailed route stopped ($message), routing the neighbours' nets again"
        set neighbours [eco_neighbour_nets 1000]
        eco_unroute $neighbours
        set rerouted [lsort -unique [concat $rerouted $neighbours]]
        global_route -start_incremental
        global_route -end_incremental
        detailed_route \
            -bottom_routing_layer $::route_bottom_layer \
            -top_routing_layer $::route_top_layer \
            -output_drc $build_dir/eco1_route.drc.rpt
    }
    return $rerouted
}

# ----------------------------------------------------------------------------
# Repair scope
# ----------------------------------------------------------------------------

# While set, every start cell but fill and decap, and every net that the
# edits left alone, is held as it is, so that a repair can only size and
# buffer the new logic and the nets that it joins.
proc eco_hold_start {start hold} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[dict exists $start [$inst getName]] && ![eco_is_fill $inst]} {
            $inst setDoNotTouch $hold
        }
    }
    set open [eco_changed_nets]
    foreach net [$block getNets] {
        if {[$net getSigType] in {SIGNAL CLOCK} && [lsearch -sorted -exact $open [$net getName]] < 0} {
            $net setDoNotTouch $hold
        }
    }
}

# ----------------------------------------------------------------------------
# Lists for the sign-off exceptions
# ----------------------------------------------------------------------------

# Start cells that are gone or moved, and those that changed size
proc eco_compare {start} {
    set block [ord::get_db_block]
    set removed {}
    set moved {}
    set resized {}
    dict for {name place} $start {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend removed $name
            continue
        }
        lassign $place x y orient master
        if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
            lappend moved $name
        }
        if {[[$inst getMaster] getName] ne $master} {
            lappend resized $name
        }
    }
    list $removed $moved $resized
}

proc eco_write_lists {build_dir start swept removed_fill sinks rerouted start_time} {
    lassign [eco_compare $start] gone moved resized
    set block [ord::get_db_block]

    # Fill and decap stay out of the lists but for those taken out for the
    # new cells, since fill is laid anew wherever cells change.
    set new_cells {}
    set new_fill 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $start $name]} {
            continue
        }
        if {[eco_is_fill $inst]} {
            incr new_fill
        } else {
            lappend new_cells $name
        }
    }
    set gone_cells {}
    foreach name $gone {
        if {![regexp {^(FILLER|DECAP)} [lindex [dict get $start $name] 3]]} {
            lappend gone_cells $name
        }
    }
    set moved_resized {}
    set moved_other {}
    set resized_cells {}
    foreach name $resized {
        if {![eco_is_fill [$block findInst $name]]} {
            lappend resized_cells $name
        }
    }
    foreach name $moved {
        if {[eco_is_fill [$block findInst $name]]} {
            continue
        }
        if {$name in $resized_cells} {
            lappend moved_resized $name
        } else {
            lappend moved_other $name
        }
    }
    eco_write_list $build_dir/eco_new_cells.txt $new_cells
    eco_write_list $build_dir/eco_clock_sinks.txt [lmap sink $sinks { lindex $sink 0 }]
    eco_write_list $build_dir/eco_swept.txt $swept
    eco_write_list $build_dir/eco_fill_removed.txt $removed_fill
    eco_write_list $build_dir/eco_removed.txt $gone_cells
    eco_write_list $build_dir/eco_resized.txt $resized_cells
    eco_write_list $build_dir/eco_resized_moved.txt $moved_resized
    eco_write_list $build_dir/eco_moved_other.txt $moved_other
    eco_write_list $build_dir/eco_rerouted.txt $rerouted

    set counts [open $build_dir/eco_counts.rpt w]
    foreach {name value} [list \
            cells_added    [llength $new_cells] \
            cells_removed  [llength $gone_cells] \
            swept          [llength $swept] \
            cells_resized  [llength $resized_cells] \
            resized_moved  [llength $moved_resized] \
            other_moved    [llength $moved_other] \
            fill_removed   [llength $removed_fill] \
            fill_added     $new_fill \
            nets_rerouted  [llength $rerouted] \
            minutes        [format %.1f [expr {([clock seconds] - $start_time) / 60.0}]]] {
        puts $counts [format "%-16s %8s" $name $value]
        puts [format "ECO count: %-16s %8s" $name $value]
    }
    close $counts
}
