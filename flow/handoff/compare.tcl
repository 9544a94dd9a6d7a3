# ============================================================================
# compare.tcl
# Top model against flat timing at the ports
# ============================================================================

# Usage: tclsh compare.tcl LIMIT_PS REPORT CORNER MODEL_TABLE FLAT_TABLE ...

set limit  [lindex $argv 0]
set report [lindex $argv 1]
set runs   [lrange $argv 2 end]

proc fail_to_run {reason} {
    puts "CHECK handoff_compare FAIL cannot run: $reason"
    exit 1
}

if {![string is double -strict $limit] || [llength $runs] == 0 || [llength $runs] % 3 != 0} {
    fail_to_run "usage: compare.tcl LIMIT_PS REPORT CORNER MODEL_TABLE FLAT_TABLE ..."
}

# {port {group direction first second}}
proc read_table {file_name} {
    if {[catch {open $file_name r} table]} {
        fail_to_run $table
    }
    set rows {}
    while {[gets $table line] >= 0} {
        if {[string match "#*" $line] || [string trim $line] eq ""} {
            continue
        }
        if {[llength $line] != 5 || [lindex $line 2] ni {input output}} {
            fail_to_run "$file_name: unread line: $line"
        }
        lassign $line port group direction first second
        foreach value [list $first $second] {
            if {$value ne "none" && ![string is double -strict $value]} {
                fail_to_run "$file_name: unread figure in: $line"
            }
        }
        dict set rows $port [list $group $direction $first $second]
    }
    close $table
    if {[dict size $rows] == 0} {
        fail_to_run "$file_name: no ports"
    }
    return $rows
}

set names {
    input  {setup hold}
    output {clock_to_output_max clock_to_output_min}
}

# The worst of each figure: the longest setup, hold and latest change, and
# the earliest change.
set worst_of {setup max hold max clock_to_output_max max clock_to_output_min min}

# ----------------------------------------------------------------------------
# Compare port by port
# ----------------------------------------------------------------------------
set faults {}
set lines {}
set largest 0.0
set largest_at ""
set untimed {}

foreach {corner model_file flat_file} $runs {
    set model [read_table $model_file]
    set flat [read_table $flat_file]
    foreach port [lsort -unique [concat [dict keys $model] [dict keys $flat]]] {
        if {![dict exists $model $port] || ![dict exists $flat $port]} {
            lappend faults "$corner $port: on one side only"
        }
    }

    # {group figure} -> {ports model_worst flat_worst difference port}
    set summary {}
    dict for {port row} $model {
        if {![dict exists $flat $port]} {
            continue
        }
        lassign $row group direction
        set flat_row [dict get $flat $port]
        foreach index {2 3} figure [dict get $names $direction] {
            set model_value [lindex $row $index]
            set flat_value [lindex $flat_row $index]
            if {$model_value eq "none" && $flat_value eq "none"} {
                dict lappend untimed $corner $port
                continue
            }
            if {$model_value eq "none" || $flat_value eq "none"} {
                lappend faults "$corner $port $figure: model $model_value, flat $flat_value"
                continue
            }
            set difference [expr {$model_value - $flat_value}]
            set key [list $group $figure]
            if {![dict exists $summary $key]} {
                dict set summary $key [list 0 $model_value $flat_value $difference $port]
            }
            lassign [dict get $summary $key] count model_worst flat_worst worst_difference worst_port
            set pick [dict get $worst_of $figure]
            set model_worst [expr "${pick}($model_worst, $model_value)"]
            set flat_worst [expr "${pick}($flat_value, $flat_worst)"]
            if {abs($difference) > abs($worst_difference)} {
                set worst_difference $difference
                set worst_port $port
            }
            dict set summary $key [list [expr {$count + 1}] $model_worst $flat_worst $worst_difference $worst_port]
            if {abs($difference) > $limit} {
                lappend faults [format "%s %s %s: model %.2f, flat %.2f, difference %.2f ps" \
                    $corner $port $figure $model_value $flat_value $difference]
            }
            if {abs($difference) > abs($largest)} {
                set largest $difference
                set largest_at "$corner $port $figure"
            }
        }
    }

    foreach group {op_* opnd_* rd_* err_* ring_*} {
        set seen 0
        foreach figure {setup hold clock_to_output_max clock_to_output_min} {
            set key [list $group $figure]
            if {![dict exists $summary $key]} {
                continue
            }
            incr seen
            lassign [dict get $summary $key] count model_worst flat_worst worst_difference worst_port
            lappend lines [format "%-6s %-7s %-20s %5d %11.2f %11.2f %11.2f   %s" \
                $corner $group $figure $count $model_worst $flat_worst $worst_difference $worst_port]
        }
        if {$seen == 0} {
            lappend faults "$corner $group: no timed port"
        }
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set out [open $report w]
puts $out "mma_top ports: Liberty model against flat timing"
puts $out ""
puts $out "Both sides are timed under the functional SDC without the port driver, with"
puts $out "propagated clocks, no clock uncertainty and every port delay at 0 against its"
puts $out "clock port. The model side is the top's Liberty model of the corner. The flat"
puts $out "side is the top's and the tile's netlists with their SPEF in each tile."
puts $out ""
puts $out "Inputs give setup (how long before the next capturing edge at the clock port"
puts $out "the data must arrive) and hold (how long after the edge it must stay)."
puts $out "Outputs give the latest and the earliest change after the launching edge."
puts $out "Worst is the largest figure, and the smallest for the earliest change."
puts $out "Each group holds the data ports of its name. Clocks, the asynchronous"
puts $out "resets and the scan ports are left out."
puts $out ""
puts $out [format "Limit: %.1f ps between model and flat at every port and figure, either way." $limit]
puts $out "The limit equals the specification's hold uncertainty. A larger error in the"
puts $out "model would use up more than the margin that the chip's checks keep for"
puts $out "clock effects. A port timed on one side only also fails."
puts $out ""
puts $out "All figures in ps; the difference is model minus flat at the port named."
puts $out ""
puts $out [format "%-6s %-7s %-20s %5s %11s %11s %11s   %s" corner group figure ports "model" "flat" difference port]
foreach line $lines {
    puts $out $line
}
puts $out ""
dict for {corner ports} $untimed {
    set ports [lsort -unique $ports]
    puts $out "$corner: [llength $ports] ports without a timed path on either side: [join $ports { }]"
}
foreach fault $faults {
    puts $out "FAIL $fault"
}
if {[llength $faults] > 0} {
    set verdict [format "CHECK handoff_compare FAIL %d faults, largest difference %.2f ps (%s), limit %.1f ps" \
        [llength $faults] $largest $largest_at $limit]
} else {
    set verdict [format "CHECK handoff_compare PASS largest difference %.2f ps (%s), limit %.1f ps" \
        $largest $largest_at $limit]
}
puts $out $verdict
close $out

foreach fault [lrange $faults 0 9] {
    puts "FAIL $fault"
}
puts $verdict
exit [expr {[llength $faults] > 0}]
