# ============================================================================
# scan_reorder.tcl
# Chain order by clock leaf after the clock tree
# ============================================================================

# Needs: the chains of scan_stitch.tcl in $BUILD_DIR/scan_chains.rpt and a
# built clock tree. Consecutive flops on different leaves see the skew of
# the tree on their shift path, which at the fast corner fails hold and
# costs a hold buffer a link. Each chain is therefore walked leaf by leaf,
# and the chain's ends stay on the nets that lead to its ports. With
# scan_leaf_band set (ps), the leaves are taken in bands of clock arrival
# from late to early, which needs propagated clocks and timed wires.

set block [ord::get_db_block]

proc inst_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Greedy walk from a point through items given as {item x y}
proc nearest_walk {items start} {
    set order {}
    set here $start
    while {[llength $items]} {
        set best 0
        set best_distance ""
        set index 0
        foreach item $items {
            set d [distance $here [lrange $item 1 2]]
            if {$best_distance eq "" || $d < $best_distance} {
                set best $index
                set best_distance $d
            }
            incr index
        }
        set item [lindex $items $best]
        lappend order [lindex $item 0]
        set here [lrange $item 1 2]
        set items [lreplace $items $best $best]
    }
    return $order
}

# Shorten a path of points {item x y} between fixed ends by reversing
# stretches of it while that gains length
proc untangle {items start end} {
    set points [concat [list [list start {*}$start]] $items [list [list end {*}$end]]]
    set count [llength $points]
    for {set pass 0} {$pass < 50} {incr pass} {
        set gained 0
        for {set i 1} {$i < $count - 2} {incr i} {
            set a [lrange [lindex $points [expr {$i - 1}]] 1 2]
            set b [lrange [lindex $points $i] 1 2]
            for {set j [expr {$i + 1}]} {$j < $count - 1} {incr j} {
                set c [lrange [lindex $points $j] 1 2]
                set d [lrange [lindex $points [expr {$j + 1}]] 1 2]
                if {[distance $a $c] + [distance $b $d] < [distance $a $b] + [distance $c $d]} {
                    set points [concat [lrange $points 0 [expr {$i - 1}]] \
                        [lreverse [lrange $points $i $j]] [lrange $points [expr {$j + 1}] end]]
                    set b [lrange [lindex $points $i] 1 2]
                    set gained 1
                }
            }
        }
        if {!$gained} {
            break
        }
    }
    lmap point [lrange $points 1 end-1] { lindex $point 0 }
}

# ----------------------------------------------------------------------------
# Chains as stitched
# ----------------------------------------------------------------------------
set chains {}
set source [open $::env(BUILD_DIR)/scan_chains.rpt r]
foreach line [split [read $source] "\n"] {
    if {[llength $line] == 2} {
        lassign $line index name
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "Scan reorder: chain $index names $name, which the design lacks"
        }
        dict lappend chains $index $inst
    }
}
close $source

# ----------------------------------------------------------------------------
# New order and stitching
# ----------------------------------------------------------------------------
set report [open $::env(BUILD_DIR)/cts_scan_chains.rpt w]
set unloaded {}
dict for {index flops} $chains {
    set first [lindex $flops 0]
    set last [lindex $flops end]

    # The chain's head net feeds the first flop's scan input, and its tail
    # net is the last flop's output that leads to scan_out.
    set head_net [[$first findITerm SI] getNet]
    set tail_net [[$last findITerm QN] getNet]

    # Walk back from scan_out through its buffers to the tail net
    set tail_term [$block findBTerm "scan_out\[$index\]"]
    set net [$tail_term getNet]
    for {set depth 0} {$net ne $tail_net && $depth < 64} {incr depth} {
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
            error "Scan reorder: no buffer path from scan_out\[$index\] to [$last getName]"
        }
        set tail_term [$driver findITerm A]
        set net [$tail_term getNet]
    }
    if {$net ne $tail_net} {
        error "Scan reorder: scan_out\[$index\] does not lead to [$last getName]"
    }

    # The first and the last flop keep their places, so that the chain's
    # ends stay on the paths to its ports. Between them the chain walks
    # leaf by leaf, and through each leaf from where the last one ended.
    set leaves {}
    foreach inst [lrange $flops 1 end-1] {
        dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set first_leaf [[[$first findITerm CLK] getNet] getName]
    set last_leaf [[[$last findITerm CLK] getNet] getName]
    set head {}
    if {[dict exists $leaves $first_leaf] && $first_leaf ne $last_leaf} {
        set head [dict get $leaves $first_leaf]
        dict unset leaves $first_leaf
    }
    set tail {}
    if {[dict exists $leaves $last_leaf]} {
        set tail [dict get $leaves $last_leaf]
        dict unset leaves $last_leaf
    }

    set order [list $first]
    set here [inst_centre $first]
    set groups [list $head]
    set centres {}
    dict for {leaf members} $leaves {
        set x 0
        set y 0
        foreach inst $members {
            lassign [inst_centre $inst] ix iy
            incr x $ix
            incr y $iy
        }
        set count [llength $members]
        lappend centres [list $leaf [expr {$x / $count}] [expr {$y / $count}]]
    }
    set start $here
    if {[llength $head]} {
        set start [inst_centre [lindex $head end]]
    }
    if {[info exists scan_leaf_band]} {
        # Leaves go from late clock arrival to early, in bands, so that a
        # link between leaves meets hold by the skew itself.
        set bands {}
        foreach centre $centres {
            set leaf [lindex $centre 0]
            set arrival [get_property [get_pins [[lindex [dict get $leaves $leaf] 0] getName]/CLK] arrival_min_rise]
            dict lappend bands [expr {int(floor($arrival / $scan_leaf_band))}] $centre
        }
        set here_band $start
        foreach band [lsort -integer -decreasing [dict keys $bands]] {
            set band_centres [dict get $bands $band]
            foreach leaf [nearest_walk $band_centres $here_band] {
                lappend groups [dict get $leaves $leaf]
                set here_band [lrange [lindex $band_centres [lsearch -index 0 $band_centres $leaf]] 1 2]
            }
        }
    } else {
        set walk [nearest_walk $centres $start]
        set located [lmap leaf $walk { lindex $centres [lsearch -index 0 $centres $leaf] }]
        foreach leaf [untangle $located $start [inst_centre $last]] {
            lappend groups [dict get $leaves $leaf]
        }
    }
    lappend groups $tail
    foreach members $groups {
        if {![llength $members]} {
            continue
        }
        set items [lmap inst $members { list $inst {*}[inst_centre $inst] }]
        set walk [nearest_walk $items $here]
        lappend order {*}$walk
        set here [inst_centre [lindex $walk end]]
    }
    lappend order $last
    set leaf_count [llength [lsort -unique [lmap inst $order { [[$inst findITerm CLK] getNet] getName }]]]

    # Every scan input moves to its new predecessor, and the way to
    # scan_out follows the new last flop.
    set net $head_net
    foreach inst $order {
        set term [$inst findITerm SI]
        set old [$term getNet]
        if {$old ne $net} {
            $term disconnect
            $term connect $net
            lappend unloaded $old
        }
        set net [[$inst findITerm QN] getNet]
        puts $report "$index [$inst getName]"
    }
    if {$net ne $tail_net} {
        $tail_term disconnect
        $tail_term connect $net
    }
    puts "Scan reorder: chain $index has [llength $order] flops on $leaf_count clock leaves"
}
close $report

# ----------------------------------------------------------------------------
# Buffers that now drive nothing
# ----------------------------------------------------------------------------

# Repair had buffered some old links; a buffer left without loads goes, and
# so, in turn, may the buffer that drove it.
set removed 0
while {[llength $unloaded]} {
    set next {}
    foreach net [lsort -unique $unloaded] {
        if {[llength [$net getBTerms]]} {
            continue
        }
        set loads 0
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            } else {
                incr loads
            }
        }
        if {$loads || $driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
            continue
        }
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        lappend next $input
        incr removed
    }
    set unloaded $next
}
puts "Scan reorder: $removed buffers left without loads removed"
