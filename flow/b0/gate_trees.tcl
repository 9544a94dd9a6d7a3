# ============================================================================
# gate_trees.tcl
# Slew and span of the trees below named clock gates
# ============================================================================

source flow/mma_top/setup.tcl

set ::clock_tree_built 1
read_top_views
read_db $::env(BUILD_DIR)/final.odb
read_constraints $::design_sdc
set_propagated_clock [all_clocks]
read_spef $::env(BUILD_DIR)/final.spef

proc walk_tree {net} {
    global worst_slew longest_span tree_nets
    incr tree_nets
    set box [$net getTermBBox]
    set longest_span [expr {max($longest_span, ([$box dx] + [$box dy]) / 1000.0)}]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set slew [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slew_max]
        set worst_slew [expr {max($worst_slew, $slew)}]
        if {[regexp {^BUF} [[$inst getMaster] getName]]} {
            walk_tree [[$inst findITerm Y] getNet]
        }
    }
}

set report [open $::env(GATE_TREES_REPORT) w]
set found 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp $::env(GATE_TREES_PATTERN) [$inst getName]]} {
        continue
    }
    set worst_slew 0.0
    set longest_span 0.0
    set tree_nets 0
    walk_tree [[$inst findITerm GCLK] getNet]
    puts $report [format "%s: %d tree nets, longest net %.1f um, worst slew %.1f ps at SS" \
        [$inst getName] $tree_nets $longest_span $worst_slew]
    incr found
}
close $report
if {$found == 0} {
    error "gate_trees: no gate matches $::env(GATE_TREES_PATTERN)"
}
