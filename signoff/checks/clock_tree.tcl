# ============================================================================
# clock_tree.tcl
# Clock arrival and slew across the hierarchy
# ============================================================================

# Environment: CLOCK_LIBS, CLOCK_TOP, CLOCK_NETLISTS (blocks first, top last),
# CLOCK_TOP_SPEF, CLOCK_BLOCK_SPEFS (pairs of instance pattern and SPEF),
# CLOCK_BLOCKS (pattern of the block instances), CLOCK_SDC, CLOCK_LABEL,
# CLOCK_REPORT.

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
foreach lib $::env(CLOCK_LIBS) {
    read_liberty $lib
}
foreach netlist $::env(CLOCK_NETLISTS) {
    read_verilog $netlist
}
link_design $::env(CLOCK_TOP)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
if {$::env(CLOCK_TOP_SPEF) ne ""} {
    read_spef $::env(CLOCK_TOP_SPEF)
}

foreach {pattern spef} $::env(CLOCK_BLOCK_SPEFS) {
    set instances [get_cells $pattern]
    if {[llength $instances] == 0} {
        error "Clock tree: no instance matches $pattern"
    }
    foreach instance $instances {
        read_spef -path [get_full_name $instance] $spef
    }
}

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------

# The SDC's port budgets count from the tree's mean arrival once the tree is
# marked as built, as in the layout flow after clock tree synthesis.
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

set blocks {}
foreach instance [get_cells $::env(CLOCK_BLOCKS)] {
    dict set blocks [get_full_name $instance] 1
}
if {[dict size $blocks] == 0} {
    error "Clock tree: no block instance matches $::env(CLOCK_BLOCKS)"
}
puts "Clock tree: [dict size $blocks] block instances"

set label  $::env(CLOCK_LABEL)
set report [open $::env(CLOCK_REPORT) w]

# ----------------------------------------------------------------------------
# Arrival at the register clock pins
# ----------------------------------------------------------------------------

# Latency of the active edge, midway between early and late arrival, or ""
# where the clock does not reach the pin.
proc clock_latency {pin clock mark edge_time} {
    with_output_to_variable text { report_arrival -digits 3 $pin }
    foreach line [split $text "\n"] {
        if {[regexp "^\\($clock \\$mark\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $line -> rise_early rise_late fall_early fall_late]} {
            if {$rise_early ne "---"} {
                return [expr {($rise_early + $rise_late) / 2.0 - $edge_time}]
            }
            if {$fall_early ne "---"} {
                return [expr {($fall_early + $fall_late) / 2.0 - $edge_time}]
            }
        }
    }
    return ""
}

# Registers are grouped by partition: the strip, and each block instance.
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    set waveform [[lindex [get_clocks $clock] 0] waveform]
    set latencies {}
    set untimed {}
    foreach {edge mark} {rise ^ fall v} {
        set edge_time [sta::time_sta_ui [lindex $waveform [expr {$edge eq "rise" ? 0 : 1}]]]
        foreach pin [all_registers -${edge}_clock $clock -clock_pins -edge_triggered] {
            set name [get_full_name $pin]
            set latency [clock_latency $pin $clock $mark $edge_time]
            if {$latency eq ""} {
                lappend untimed $name
                continue
            }
            set part [lindex [split $name /] 0]
            if {![dict exists $blocks $part]} {
                set part strip
            }
            dict lappend latencies $part $latency
        }
    }

    if {[llength $untimed]} {
        puts $report [format "UNTIMED %s %s %d %s" $label $clock [llength $untimed] [lindex $untimed 0]]
    }
    if {[dict size $latencies] == 0} {
        puts $report [format "NOREGISTERS %s %s" $label $clock]
        continue
    }

    set all {}
    set strip {}
    set in_blocks {}
    dict for {part values} $latencies {
        puts $report [format "PART %s %s %s registers %d min %.3f mean %.3f max %.3f" $label $clock $part \
            [llength $values] [tcl::mathfunc::min {*}$values] \
            [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
        lappend all {*}$values
        if {$part eq "strip"} {
            lappend strip {*}$values
        } else {
            lappend in_blocks {*}$values
        }
    }
    set strip_mean [expr {[llength $strip] ? [tcl::mathop::+ {*}$strip] / [llength $strip] : "none"}]
    set block_mean [expr {[llength $in_blocks] ? [tcl::mathop::+ {*}$in_blocks] / [llength $in_blocks] : "none"}]
    puts $report [format "CLOCK %s %s period %.3f strip %d block %d min %.3f mean %.3f max %.3f strip_mean %s block_mean %s" \
        $label $clock [get_property [get_clocks $clock] period] [llength $strip] [llength $in_blocks] \
        [tcl::mathfunc::min {*}$all] [expr {[tcl::mathop::+ {*}$all] / [llength $all]}] [tcl::mathfunc::max {*}$all] \
        $strip_mean $block_mean]
}

# ----------------------------------------------------------------------------
# Slew at every pin of the clock network
# ----------------------------------------------------------------------------

# Buffers, inverters, gates and muxes on the clock nets, and the register
# clock pins at their ends. The clock ports' own slew comes from the SDC.
set slews {}
set register_slews {}
foreach net [sta::find_all_clk_nets] {
    foreach pin [get_pins -of_objects $net] {
        set slew [get_property $pin slew_max]
        set cell [get_property [get_property $pin instance] ref_name]
        set register [get_property $pin is_register_clock]
        foreach clock [get_property $pin clocks] {
            set clock [get_name $clock]
            dict lappend slews $clock [list $slew [get_full_name $pin] $cell]
            if {$register && (![dict exists $register_slews $clock] || $slew > [dict get $register_slews $clock])} {
                dict set register_slews $clock $slew
            }
        }
    }
}

set worst_count 1000
foreach clock [lsort [dict keys $slews]] {
    set ranked [lsort -real -decreasing -index 0 [dict get $slews $clock]]
    lassign [lindex $ranked 0] slew pin cell
    set register_slew [expr {[dict exists $register_slews $clock] ? [dict get $register_slews $clock] : 0.0}]
    puts $report [format "SLEW %s %s pins %d registers %.3f worst %.3f cell %s at %s" \
        $label $clock [llength $ranked] $register_slew $slew $cell $pin]
    foreach entry [lrange $ranked 0 [expr {$worst_count - 1}]] {
        lassign $entry slew pin cell
        puts $report [format "PIN %s %s %.3f %s %s" $label $clock $slew $cell $pin]
    }
}

puts $report [format "END %s units_s %g" $label [sta::unit_scale time]]
close $report
