# ============================================================================
# west_stage_query.tcl
# The west port stage's query on a top database, with its size
# ============================================================================

# Needs WEST_STAGE_DB (a top database), WEST_STAGE_REPORT and
# WEST_STAGE_LIST. On a database with the region it counts the members
# outside it and the region's utilization; on any it gives the width that
# the stage's cells need at the top's placement density over the strip's
# full height, in whole sites.

source flow/mma_top/setup.tcl
source flow/b0/west_stage.tcl

read_db $::env(WEST_STAGE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set box {}
set region [$block findRegion west_stage]
if {$region ne "NULL"} {
    set bound [lindex [$region getBoundaries] 0]
    set box [list [$bound xMin] [$bound yMin] [$bound xMax] [$bound yMax]]
}

set stage [west_stage_members $block]
set area [west_stage_report $stage $::env(WEST_STAGE_REPORT) $::env(WEST_STAGE_LIST) $box]

# The strip's height runs from its fence's foot to the die's top.
set strip_box [lindex [[$block findRegion strip] getBoundaries] 0]
set height [expr {double([[$block getDieArea] yMax] - [$strip_box yMin]) / $dbu}]
set site_width 0.054
set width [expr {ceil($area / ($place_density * $height) / $site_width) * $site_width}]

set report [open $::env(WEST_STAGE_REPORT) a]
puts $report ""
puts $report [format "database           %s" [file tail $::env(WEST_STAGE_DB)]]
puts $report [format "stage cells        %d" [dict size $stage]]
puts $report [format "stage area         %.2f um2" $area]
puts $report [format "strip height       %.3f um" $height]
puts $report [format "width at %.0f%%      %.3f um" [expr {100 * $place_density}] $width]
if {[llength $box]} {
    # Every cell standing in the region, taps and spares included, fill and
    # decap cells not
    lassign $box x0 y0 x1 y1
    set used 0.0
    foreach inst [$block getInsts] {
        if {[west_stage_inside $inst $box] && ![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
            set used [expr {$used + [west_stage_area $inst]}]
        }
    }
    set region_area [expr {double($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu}]
    puts $report [format "region             %.3f x %.3f um at x %.3f" \
        [expr {double($x1 - $x0) / $dbu}] [expr {double($y1 - $y0) / $dbu}] [expr {double($x0) / $dbu}]]
    puts $report [format "region utilization %.1f%% (%.2f of %.2f um2, fill and decap cells left out)" \
        [expr {100 * $used / $region_area}] $used $region_area]
}
close $report
puts [exec cat $::env(WEST_STAGE_REPORT)]
