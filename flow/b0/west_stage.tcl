# ============================================================================
# west_stage.tcl
# The strip's west port stage: query, member report and region
# ============================================================================

# The plan (section 12.5) places the readout's port stage, the error
# collector's port registers and the retry sequencer's port register at the
# strip's west end, next to the err_* and rd_* pins, in a region of their
# own beside the strip's fence. The stage is found on the netlist by the
# query below, never by a hand list:
#   1. every register in the fan-in of a west output port, back to the
#      first register, but the core reset's (west_stage_excluded);
#   2. every register and clock gate in the fan-out of rd_ready, up to the
#      first register or gate enable;
#   3. every register that the gates of 2 clock (the skid entries);
#   4. the registers named in west_stage_named;
#   5. the clock gate of each register of the stage, and every cell that is
#      not a register and whose loads all lie in the stage (a west output
#      port counts as in it), repeated until none is added.
# Registers found by 5 are only gates: a register with all its loads in
# the stage, such as the correction register, stays free.

# retry_active drives err_retry and the issue stage's data-gate enable, and
# fatal_q drives err_fatal and every E4 event term; both are members by
# name (design review RB-8).
set west_stage_named {{^u_sequencer\.retry_active\$} {^u_collector/fatal_q\$}}

# The core reset's synchronizer drives every reset of the unit and reaches
# the output gates of err_valid and rd_valid through logic, so the fan-in
# trace stops at it without taking it in: its path into the output gates is
# a path class of its own (plan section 12.5).
set west_stage_excluded {^u_reset[./]}

# Width of the region in um, whole sites: the stage's repaired area on run
# N21's routed top at 60% over the strip's height (flow/b0/west_stage_size.rpt,
# written by make b0-west-stage-size).
set west_stage_width 52.542

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

proc west_stage_name {inst} {
    string map {\\ {}} [$inst getName]
}

# Registers, latches and clock gates stop a trace; tiles stop it too and are
# never members.
proc west_stage_is_register {inst} {
    regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG)} [[$inst getMaster] getName]
}

proc west_stage_is_gate {inst} {
    regexp {^ICG} [[$inst getMaster] getName]
}

proc west_stage_is_block {inst} {
    [$inst getMaster] isBlock
}

proc west_stage_is_repeater {inst} {
    regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]
}

proc west_stage_signal_iterms {inst direction} {
    set terms {}
    foreach term [$inst getITerms] {
        if {[$term getNet] eq "NULL" || [[$term getNet] getSigType] in {POWER GROUND}} {
            continue
        }
        if {($direction eq "in" && [$term isInputSignal]) || ($direction eq "out" && [$term isOutputSignal])} {
            lappend terms $term
        }
    }
    return $terms
}

proc west_stage_driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return [$term getInst]
        }
    }
    return ""
}

proc west_stage_unit {name} {
    if {[regexp {^(u_[a-z_0-9]+)[/.]} $name -> unit]} {
        return $unit
    }
    return "(top)"
}

# ----------------------------------------------------------------------------
# Query
# ----------------------------------------------------------------------------

# Output ports whose pins lie on the die's west edge, and the input rd_ready
proc west_stage_ports {block} {
    set west [[$block getDieArea] xMin]
    set outputs {}
    set ready ""
    foreach bterm [$block getBTerms] {
        set box [$bterm getBBox]
        if {[$box xMin] != $west} {
            continue
        }
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend outputs $bterm
        } elseif {[$bterm getName] eq "rd_ready"} {
            set ready $bterm
        }
    }
    if {[llength $outputs] == 0 || $ready eq ""} {
        error "West stage: no west output ports or rd_ready on the west edge"
    }
    list $outputs $ready
}

# Adds inst to the stage with its reason, once
proc west_stage_add {var inst reason} {
    upvar $var stage
    if {![dict exists $stage $inst]} {
        dict set stage $inst $reason
        return 1
    }
    return 0
}

proc west_stage_members {block} {
    lassign [west_stage_ports $block] outputs ready
    set stage [dict create]
    set port_nets {}

    # 1. Registers in the fan-in of each west output port
    set visited [dict create]
    set nets {}
    foreach bterm $outputs {
        lappend nets [$bterm getNet]
        dict set port_nets [$bterm getNet] 1
    }
    while {[llength $nets]} {
        set nets [lassign $nets net]
        set driver [west_stage_driver $net]
        if {$driver eq "" || [dict exists $visited $driver] || [west_stage_is_block $driver]} {
            continue
        }
        dict set visited $driver 1
        if {[west_stage_is_register $driver]} {
            if {![regexp $::west_stage_excluded [west_stage_name $driver]]} {
                west_stage_add stage $driver "port fan-in"
            }
            continue
        }
        foreach term [west_stage_signal_iterms $driver in] {
            lappend nets [$term getNet]
        }
    }

    # 2. Registers and gate enables in the fan-out of rd_ready
    set ready_gates {}
    set visited [dict create]
    set nets [list [$ready getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} {
                continue
            }
            set inst [$term getInst]
            if {[dict exists $visited $inst] || [west_stage_is_block $inst]} {
                continue
            }
            dict set visited $inst 1
            if {[west_stage_is_register $inst]} {
                west_stage_add stage $inst "rd_ready fan-out"
                if {[west_stage_is_gate $inst]} {
                    lappend ready_gates $inst
                }
                continue
            }
            foreach out [west_stage_signal_iterms $inst out] {
                lappend nets [$out getNet]
            }
        }
    }

    # 3. Registers clocked by those gates, through any tree below them
    foreach gate $ready_gates {
        set nets {}
        foreach out [west_stage_signal_iterms $gate out] {
            lappend nets [$out getNet]
        }
        while {[llength $nets]} {
            set nets [lassign $nets net]
            foreach term [$net getITerms] {
                if {![$term isInputSignal]} {
                    continue
                }
                set inst [$term getInst]
                if {[west_stage_is_register $inst]} {
                    west_stage_add stage $inst "gated by rd_ready's gates"
                } elseif {[west_stage_is_repeater $inst]} {
                    foreach out [west_stage_signal_iterms $inst out] {
                        lappend nets [$out getNet]
                    }
                }
            }
        }
    }

    # 4. Named registers, one register a pattern
    foreach pattern $::west_stage_named {
        set found 0
        foreach inst [$block getInsts] {
            if {[regexp $pattern [west_stage_name $inst]] && [west_stage_is_register $inst]} {
                west_stage_add stage $inst "named"
                incr found
            }
        }
        if {$found != 1} {
            error "West stage: $found registers match $pattern"
        }
    }

    # 5. Clock gates of the stage's registers, and cells whose loads all lie
    # in the stage, until none is added
    set added 1
    while {$added} {
        set added 0
        dict for {inst reason} $stage {
            if {![west_stage_is_register $inst]} {
                continue
            }
            foreach term [west_stage_signal_iterms $inst in] {
                if {[[$term getMTerm] getName] ne "CLK"} {
                    continue
                }
                set driver [west_stage_driver [$term getNet]]
                while {$driver ne "" && [west_stage_is_repeater $driver]} {
                    set driver [west_stage_driver [[lindex [west_stage_signal_iterms $driver in] 0] getNet]]
                }
                if {$driver ne "" && [west_stage_is_gate $driver]} {
                    incr added [west_stage_add stage $driver "clock gate of the stage"]
                }
            }
        }
        foreach inst [$block getInsts] {
            if {[dict exists $stage $inst] || [west_stage_is_register $inst] || [west_stage_is_block $inst]} {
                continue
            }
            set loads 0
            set inside 1
            foreach out [west_stage_signal_iterms $inst out] {
                set net [$out getNet]
                foreach term [$net getITerms] {
                    if {![$term isInputSignal]} {
                        continue
                    }
                    incr loads
                    if {![dict exists $stage [$term getInst]]} {
                        set inside 0
                    }
                }
                foreach bterm [$net getBTerms] {
                    incr loads
                    if {![dict exists $port_nets $net]} {
                        set inside 0
                    }
                }
            }
            if {$loads > 0 && $inside} {
                incr added [west_stage_add stage $inst "loads in the stage"]
            }
        }
    }
    return $stage
}

# ----------------------------------------------------------------------------
# Member report
# ----------------------------------------------------------------------------

proc west_stage_area {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

proc west_stage_kind {inst} {
    if {[west_stage_is_gate $inst]} {
        return gates
    } elseif {[west_stage_is_register $inst]} {
        return registers
    } elseif {[west_stage_is_repeater $inst]} {
        return repeaters
    }
    return logic
}

# Whether the cell's origin lies in box {x0 y0 x1 y1} (database units)
proc west_stage_inside {inst box} {
    lassign [$inst getLocation] x y
    lassign $box x0 y0 x1 y1
    expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}
}

# Writes the member report by unit, kind and reason, and the member list
# (name and kind a line),
# and returns the stage's cell area in um2. With a region box, the report
# also counts the members that stand outside it.
proc west_stage_report {stage report_path list_path {box {}}} {
    set kinds {registers gates repeaters logic}
    set units [dict create]
    set counts [dict create]
    set reasons [dict create]
    set outside [dict create]
    set total_area 0.0
    set names {}
    dict for {inst reason} $stage {
        set name [west_stage_name $inst]
        set unit [west_stage_unit $name]
        set kind [west_stage_kind $inst]
        lappend names "$name $kind"
        dict incr counts [list $unit $kind]
        dict incr counts [list $unit area_nm2] [expr {round(1e6 * [west_stage_area $inst])}]
        dict set units $unit 1
        dict incr reasons $reason
        set total_area [expr {$total_area + [west_stage_area $inst]}]
        if {[llength $box] && ![west_stage_inside $inst $box]} {
            dict lappend outside $kind $name
        }
    }
    set report [open $report_path w]
    puts $report "# West port stage by unit (generated by flow/b0/west_stage.tcl)"
    puts $report [format "%-16s %9s %6s %9s %6s %10s" unit {*}$kinds "area um2"]
    set totals [dict create]
    foreach unit [lsort [dict keys $units]] {
        set row {}
        foreach kind $kinds {
            set key [list $unit $kind]
            set count [expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}]
            lappend row $count
            dict incr totals $kind $count
        }
        puts $report [format "%-16s %9d %6d %9d %6d %10.2f" $unit {*}$row [expr {[dict get $counts [list $unit area_nm2]] / 1e6}]]
    }
    set row {}
    foreach kind $kinds {
        lappend row [expr {[dict exists $totals $kind] ? [dict get $totals $kind] : 0}]
    }
    puts $report [format "%-16s %9d %6d %9d %6d %10.2f" total {*}$row $total_area]
    puts $report "\nby reason"
    foreach reason [lsort [dict keys $reasons]] {
        puts $report [format "  %-28s %6d" $reason [dict get $reasons $reason]]
    }
    if {[llength $box]} {
        puts $report "\noutside the region"
        foreach kind $kinds {
            set list [expr {[dict exists $outside $kind] ? [dict get $outside $kind] : {}}]
            puts $report [format "  %-10s %6d %s" $kind [llength $list] [join [lrange [lsort $list] 0 4] " "]]
        }
    }
    close $report
    set list [open $list_path w]
    puts $list [join [lsort $names] "\n"]
    close $list
    return $total_area
}

# ----------------------------------------------------------------------------
# Region, beside the strip's fence
# ----------------------------------------------------------------------------

# Called by the floorplan after the strip's fence, whose west edge is the
# region's east edge. The stage's cells leave the strip's group for the
# region's.
proc create_west_stage {x0 x1 y0 y1} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set stage [west_stage_members $block]
    set area [west_stage_report $stage $::env(BUILD_DIR)/west_stage.rpt $::env(BUILD_DIR)/west_stage.members]

    set region [odb::dbRegion_create $block west_stage]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    set group [odb::dbGroup_create $region west_stage_cells]
    set strip_group [$block findGroup strip_cells]
    dict for {inst reason} $stage {
        if {[$inst getGroup] ne "NULL"} {
            [$inst getGroup] removeInst $inst
        }
        $group addInst $inst
    }
    puts [format "Floorplan: west stage %d cells, %.1f um2, region %.3f x %.3f um (%.1f%% of the region before repair)" \
        [dict size $stage] $area [expr {$x1 - $x0}] [expr {$y1 - $y0}] \
        [expr {100.0 * $area / (($x1 - $x0) * ($y1 - $y0))}]]
}
