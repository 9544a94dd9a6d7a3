# ============================================================================
# eco_timing.tcl
# Worst slacks of one mode on an ECO database
# ============================================================================

# Needs: LEVEL_SETUP, MODE_NAME, MODE_SDC, BUILD_DIR (final.odb and
# final.spef), and for the top the tile views of its setup.

source $::env(LEVEL_SETUP)

set ::clock_tree_built 1
if {[info procs read_top_corners] ne ""} {
    read_top_corners
} else {
    read_kit_corners
}
read_db $::env(BUILD_DIR)/final.odb
read_sdc $::env(MODE_SDC)
source $::env(KIT_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
read_spef -corner ss $::env(BUILD_DIR)/final.spef
read_spef -corner ff $::env(BUILD_DIR)/final.spef

proc worst_slack {corner path_delay} {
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

set report [open $::env(BUILD_DIR)/eco_timing_$::env(MODE_NAME).rpt w]
foreach corner {ss ff} {
    foreach {check path_delay} {setup max hold min} {
        set line [format "%-6s %-3s %-5s %8s ps" $::env(MODE_NAME) $corner $check [worst_slack $corner $path_delay]]
        puts $report $line
        puts $line
    }
}
close $report
