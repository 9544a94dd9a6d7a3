# ============================================================================
# path_classes.tcl
# Worst setup path of every endpoint at the slow corner
# ============================================================================

# Needs: LEVEL_SETUP, BUILD_DIR, CLASS_STAGE, CLASS_SDC, CLASS_REPORT, and
# for the top the tile views of its setup.

source $::env(LEVEL_SETUP)

# Stages from the tree on have propagated clocks, and routed ones their
# extracted wires.
set stage $::env(CLASS_STAGE)
set ::clock_tree_built [expr {$stage ni {global placed}}]

if {[info procs read_top_views] ne ""} {
    read_top_views
} else {
    read_kit $::env(SS_LIBS)
}
read_db $::env(BUILD_DIR)/$stage.odb
read_sdc $::env(CLASS_SDC)
source $::env(KIT_DIR)/setRC.tcl
if {[info procs set_top_wire_rc] ne ""} {
    set_top_wire_rc
}

if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
if {[file exists $::env(BUILD_DIR)/$stage.spef]} {
    read_spef $::env(BUILD_DIR)/$stage.spef
} else {
    estimate_parasitics -placement
}

# One line per endpoint: slack in ps, start and end
set report [open $::env(CLASS_REPORT) w]
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 200]
foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts $report [format "%.1f %s %s" [get_property $path slack] $start $end]
}
close $report
puts "path_classes: [llength $paths] endpoints within 200 ps"
