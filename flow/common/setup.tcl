# ============================================================================
# setup.tcl
# Library loading and stage database helpers
# ============================================================================

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------
proc read_kit {lib_files} {
    read_lef $::env(TECH_LEF)
    foreach lef $::env(CELL_LEFS) {
        read_lef $lef
    }
    foreach lib $lib_files {
        read_liberty $lib
    }
}

# Slow and fast corners in one session, for the stages that repair hold.
proc read_kit_corners {} {
    define_corners ss ff
    read_lef $::env(TECH_LEF)
    foreach lef $::env(CELL_LEFS) {
        read_lef $lef
    }
    foreach lib $::env(SS_LIBS) {
        read_liberty -corner ss $lib
    }
    foreach lib $::env(FF_LIBS) {
        read_liberty -corner ff $lib
    }
}

# ----------------------------------------------------------------------------
# Constraints and wire model
# ----------------------------------------------------------------------------

proc read_constraints {sdc_file} {
    read_sdc $sdc_file
    source $::env(KIT_DIR)/setRC.tcl
    set_dont_use $::env(DONT_USE)

    # Scan flops are barred so that synthesis maps every flop to DFFHQNx1.
    # A level may free them again for the repairs once the scan swap is done.
    if {[info exists ::repair_flop_cells]} {
        unset_dont_use $::repair_flop_cells
    }
}

# ----------------------------------------------------------------------------
# Port budgets on the built tree
# ----------------------------------------------------------------------------

# The SDC counts the port budgets from the register whose clock arrival lies
# nearest the tree's mean at every corner, and picks it as it is read. Read
# before the wires are priced, it picks by the cells' delays alone: in run
# N45 the top's budgets counted from a register 38 ps after the mean at FF,
# so the repairs padded three error outputs for hold by 95 ps, which flat
# timing then missed at SS by 5.8 ps. Each stage reads the SDC again once
# its wires are priced, ahead of its repairs.
proc count_budgets_from_wires {} {
    read_sdc $::design_sdc
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Scan enable in the repairs
# ----------------------------------------------------------------------------

# The functional constraints hold scan_en at 0, and a repair frees it. A
# level whose shift mode times scan enable (scan_enable_timed) also gives it
# that mode's earliest arrival, so that the hold repair sees its paths into
# the scan flops and clock gate test inputs. It gets no latest arrival,
# because the functional period does not apply to it.
proc free_scan_enable {} {
    unset_case_analysis [get_ports scan_en]
    if {$::scan_enable_timed} {
        set_input_delay -min 0 {*}[at_mean_arrival clk] [get_ports scan_en]
    }
}

proc hold_scan_enable {} {
    set_case_analysis 0 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Stage database
# ----------------------------------------------------------------------------
proc open_stage {name {corners single}} {
    if {$corners eq "both"} {
        read_kit_corners
    } else {
        read_kit $::env(SS_LIBS)
    }
    read_db $::env(BUILD_DIR)/$name.odb
    read_constraints $::design_sdc
}

proc save_stage {name} {
    write_db $::env(BUILD_DIR)/$name.odb
    write_def $::env(BUILD_DIR)/$name.def
}

# ----------------------------------------------------------------------------
# Timing summary
# ----------------------------------------------------------------------------
proc report_stage_timing {name} {
    set report $::env(BUILD_DIR)/$name.timing.rpt
    report_worst_slack -max -digits 1                           > $report
    report_tns -digits 1                                        >> $report
    report_checks -path_delay max -group_path_count 10 \
        -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
    report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
    report_worst_slack -max -digits 1
    report_tns -digits 1
    report_cell_mix $name
}

# ----------------------------------------------------------------------------
# Cell mix
# ----------------------------------------------------------------------------

# Taps and fill stay out of the counts; the taps' area is given apart.
proc report_cell_mix {name} {
    set block [ord::get_db_block]
    set counts {L 0 R 0 SL 0}
    set cells 0
    set area 0.0
    set flops 0
    set buffers 0
    set tap_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set master_name [$master getName]
        if {[string match TAPCELL* $master_name]} {
            set tap_area [expr {$tap_area + [$master getWidth] * [$master getHeight] / 1.0e6}]
            continue
        }
        if {[string match FILLER* $master_name] || [string match DECAP* $master_name]} {
            continue
        }
        incr cells
        set area [expr {$area + [$master getWidth] * [$master getHeight] / 1.0e6}]
        if {[regexp {_75t_(L|R|SL)$} $master_name -> vt]} {
            dict incr counts $vt
        }
        if {[string match SDFH* $master_name] || [string match DFF* $master_name]} {
            incr flops
        }
        if {[string match BUF* $master_name] || [string match HB* $master_name]} {
            incr buffers
        }
    }
    set core_area [expr {[[$block getCoreArea] dx] * [[$block getCoreArea] dy] / 1.0e6}]
    set report [open $::env(BUILD_DIR)/$name.cells.rpt w]
    puts $report [format "%-12s %8d" cells $cells]
    puts $report [format "%-12s %8d" flops $flops]
    puts $report [format "%-12s %8d" buffers $buffers]
    dict for {vt count} $counts {
        puts $report [format "%-12s %8d  %5.1f%%" "vt_$vt" $count [expr {100.0 * $count / $cells}]]
    }
    puts $report [format "%-12s %8.1f um2" area $area]
    puts $report [format "%-12s %8.1f um2" taps $tap_area]
    puts $report [format "%-12s %8.1f um2" core $core_area]
    puts $report [format "%-12s %8.1f%%" utilization [expr {100.0 * $area / $core_area}]]
    puts $report [format "%-12s %8.1f%%" with_taps [expr {100.0 * ($area + $tap_area) / $core_area}]]
    close $report
}
