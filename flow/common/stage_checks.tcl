# ============================================================================
# stage_checks.tcl
# Constraint and supply checks after global placement
# ============================================================================

proc record_check {channel name failures detail} {
    set verdict [expr {$failures == 0 ? "PASS" : "FAIL"}]
    puts $channel [format "%-4s  %-24s %s" $verdict $name $detail]
}

# Writes one PASS or FAIL line a check into REPORT.
proc write_stage_checks {report} {
    set checks [open $report w]

    # Unconstrained endpoints. An input with no hold check by design, such as
    # an asynchronous reset, counts only where no setup path reaches it either.
    with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
    set unconstrained {}
    foreach line [lrange [split $text "\n"] 1 end] {
        set name [string trim $line]
        if {$name eq ""} {
            continue
        }
        set endpoint [get_pins -quiet $name]
        if {![llength $endpoint]} {
            set endpoint [get_ports -quiet $name]
        }
        with_output_to_variable paths { report_checks -path_delay max -to $endpoint -format end }
        if {[string match "*No paths found*" $paths]} {
            lappend unconstrained $name
        }
    }
    record_check $checks unconstrained_endpoints [llength $unconstrained] \
        "[llength $unconstrained] endpoints [lrange $unconstrained 0 9]"

    # Clocks on every register and no combinational loop
    with_output_to_variable text { check_setup -verbose -no_clock -loops -multiple_clock }
    set problems [regexp -all {Warning:} $text]
    record_check $checks clocks_and_loops $problems [string trim $text]

    # Supply pins without a net, after joining the cells that placement and
    # the scan stitch added
    global_connect
    set unpowered 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach term [$inst getITerms] {
            if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
                incr unpowered
            }
        }
    }
    record_check $checks supply_pins $unpowered "$unpowered supply pins without a net"

    close $checks
}
