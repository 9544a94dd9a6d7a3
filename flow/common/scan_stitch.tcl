# ============================================================================
# scan_stitch.tcl
# Scan chains by location and the scan enable tree
# ============================================================================

# Needs: scan_chains, enable_buffer, enable_leaf_loads, enable_branch_bins
# (enable_region where set), a first global placement, and scan flops (SDFH*)
# from the scan swap.

set block [ord::get_db_block]
set db [ord::get_db]

# ----------------------------------------------------------------------------
# Clock root of each scan flop
# ----------------------------------------------------------------------------

# Walk back from the clock pin through clock gates and buffers to a port.
proc clock_root {term} {
    set net [$term getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        foreach port [$net getBTerms] {
            return [$port getName]
        }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
                break
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set input "NULL"
        foreach name {CLK A} {
            set input [$driver findITerm $name]
            if {$input ne "NULL"} {
                break
            }
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

proc inst_location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set flops_by_clock {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set root [clock_root [$inst findITerm CLK]]
    if {$root eq ""} {
        error "Scan stitch: no clock port found behind [$inst getName]"
    }
    dict lappend flops_by_clock $root $inst
}
dict for {root flops} $flops_by_clock {
    puts "Scan stitch: [llength $flops] scan flops on $root"
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# The flops of one clock are cut into vertical stripes, one a chain, in the
# order of the chains' scan_in pins from west to east. Each stripe runs north
# on its west half and back south on its east half, so that both chain ends
# stay near the south edge.
proc stripe_order {flops} {
    set located [lmap inst $flops { list $inst {*}[inst_location $inst] }]
    set by_x [lsort -integer -index 1 $located]
    set half [expr {[llength $by_x] / 2}]
    set west [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set east [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
    lmap entry [concat $west $east] { lindex $entry 0 }
}

proc port_location {block name} {
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set chain_orders {}
dict for {root flops} $flops_by_clock {
    set indexes {}
    foreach chain $scan_chains {
        lassign $chain clock index
        if {$clock eq $root} {
            lappend indexes [list $index [lindex [port_location $block "scan_in\[$index\]"] 0]]
        }
    }
    if {![llength $indexes]} {
        error "Scan stitch: no chain is given for the flops on $root"
    }
    set indexes [lsort -integer -index 1 $indexes]
    set count [llength $indexes]
    set by_x [lsort -integer -index 1 [lmap inst $flops { list $inst {*}[inst_location $inst] }]]
    set total [llength $by_x]
    for {set k 0} {$k < $count} {incr k} {
        set first [expr {$k * $total / $count}]
        set last  [expr {($k + 1) * $total / $count - 1}]
        set stripe [lmap entry [lrange $by_x $first $last] { lindex $entry 0 }]
        dict set chain_orders [lindex $indexes $k 0] [stripe_order $stripe]
    }
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
proc output_net {block inst pin} {
    set term [$inst findITerm $pin]
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_$pin"]
        $term connect $net
    }
    return $net
}

# A scan output port is tied low in the RTL: its tie cell goes once the port
# moves to the chain's last flop.
proc release_port {block port} {
    set old [$port getNet]
    if {$old eq "NULL"} {
        return
    }
    $port disconnect
    if {[llength [$old getBTerms]] > 0} {
        return
    }
    set loads 0
    set drivers {}
    foreach term [$old getITerms] {
        if {[$term isOutputSignal]} {
            lappend drivers [$term getInst]
        } else {
            incr loads
        }
    }
    if {$loads == 0} {
        foreach driver $drivers {
            odb::dbInst_destroy $driver
        }
        odb::dbNet_destroy $old
    }
}

set report [open $::env(BUILD_DIR)/scan_chains.rpt w]
dict for {index order} [lsort -stride 2 -integer -index 0 $chain_orders] {
    set in_port [$block findBTerm "scan_in\[$index\]"]
    set out_port [$block findBTerm "scan_out\[$index\]"]
    set net [$in_port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $in_port connect $net
    }
    foreach inst $order {
        [$inst findITerm SI] connect $net
        set net [output_net $block $inst QN]
        puts $report "$index [$inst getName]"
    }
    release_port $block $out_port
    $out_port connect $net
    puts "Scan stitch: chain $index has [llength $order] flops"
}
close $report

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------

# Timing repair leaves a port net under case analysis as it is, so the tree
# is built here. The loads' area (the die, or the region enable_region where
# a level sets one) is cut into bins of about enable_leaf_loads loads each,
# as near square as its shape allows, so that a flat strip gets many short
# columns of bins. A leaf buffer drives every enable_leaf_loads loads of a
# bin, and a branch buffer every enable_branch_bins bins of a row.
set enable_net [$block findNet scan_en]
set enable_master [$db findMaster $enable_buffer]
set loads {}
foreach term [$enable_net getITerms] {
    if {![$term isOutputSignal]} {
        lappend loads [list $term {*}[inst_location [$term getInst]]]
    }
}

set area [$block getDieArea]
if {[info exists enable_region]} {
    set area [lindex [[$block findRegion $enable_region] getBoundaries] 0]
}
set area_width  [expr {double([$area xMax] - [$area xMin])}]
set area_height [expr {double([$area yMax] - [$area yMin])}]
set bin_count   [expr {[llength $loads] / double($enable_leaf_loads)}]
set columns [expr {max(1, int(ceil(sqrt($bin_count * $area_width / $area_height))))}]
set rows    [expr {max(1, int(ceil(sqrt($bin_count * $area_height / $area_width))))}]
set bin_width  [expr {$area_width / $columns}]
set bin_height [expr {$area_height / $rows}]

set bins {}
foreach load $loads {
    lassign $load term x y
    set column [expr {max(0, min($columns - 1, int(($x - [$area xMin]) / $bin_width)))}]
    set row    [expr {max(0, min($rows - 1, int(($y - [$area yMin]) / $bin_height)))}]
    dict lappend bins [list $row $column] $term
}

# Where fences fill the rows around the loads, an unplaced buffer would be
# left to the channels, so a level may place each buffer at the centre of
# its loads and let it join their fence.
proc place_at_centroid {inst loads} {
    set sum_x 0
    set sum_y 0
    foreach load $loads {
        lassign [$load getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set count [llength $loads]
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $inst setPlacementStatus PLACED
}

set branch_count 0
set leaf_count 0
for {set row 0} {$row < $rows} {incr row} {
    for {set first_column 0} {$first_column < $columns} {incr first_column $enable_branch_bins} {
        set last_column [expr {min($columns, $first_column + $enable_branch_bins) - 1}]
        set groups {}
        for {set column $first_column} {$column <= $last_column} {incr column} {
            if {[dict exists $bins [list $row $column]]} {
                lappend groups $column [dict get $bins [list $row $column]]
            }
        }
        if {![llength $groups]} {
            continue
        }
        # Nets take a suffix, since a Verilog netlist cannot give a wire and an
        # instance one name.
        set name "scan_enable_branch_$branch_count"
        set branch [odb::dbInst_create $block $enable_master $name]
        set branch_net [odb::dbNet_create $block "${name}_net"]
        [$branch findITerm A] connect $enable_net
        [$branch findITerm Y] connect $branch_net
        incr branch_count
        set leaves {}
        foreach {column terms} $groups {
            for {set first 0} {$first < [llength $terms]} {incr first $enable_leaf_loads} {
                set name "scan_enable_leaf_${row}_${column}_$first"
                set leaf [odb::dbInst_create $block $enable_master $name]
                set leaf_net [odb::dbNet_create $block "${name}_net"]
                [$leaf findITerm A] connect $branch_net
                [$leaf findITerm Y] connect $leaf_net
                set leaf_loads {}
                foreach term [lrange $terms $first [expr {$first + $enable_leaf_loads - 1}]] {
                    $term disconnect
                    $term connect $leaf_net
                    lappend leaf_loads [$term getInst]
                }
                if {[info exists enable_buffers_at_loads] && $enable_buffers_at_loads} {
                    place_at_centroid $leaf $leaf_loads
                }
                lappend leaves $leaf
                incr leaf_count
            }
        }
        if {[info exists enable_buffers_at_loads] && $enable_buffers_at_loads} {
            place_at_centroid $branch $leaves
        }
    }
}
puts "Scan stitch: scan_en drives $branch_count branch and $leaf_count leaf buffers for [llength $loads] loads in $rows x $columns bins"
