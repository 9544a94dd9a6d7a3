# ============================================================================
# abstract.tcl
# Top abstract for the chip floorplan
# ============================================================================

source flow/common/setup.tcl

read_kit $::env(SS_LIBS)
read_lef $::env(TILE_LEF)
read_db $::env(TOP_DB)

# ----------------------------------------------------------------------------
# Supply straps on M8 and M9 as pins
# ----------------------------------------------------------------------------

# The grid marks only M9 as pins and leaves M8 a sliver at each die edge, so
# every M8 and M9 strap of the supply nets joins its pin here. The database
# is not written back.
set block [ord::get_db_block]
foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    set present {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            dict set present [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
        }
    }
    set bpin [odb::dbBPin_create $bterm]
    set added 0
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            set layer [$box getTechLayer]
            set key [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {[$layer getName] ni {M8 M9} || [dict exists $present $key]} {
                continue
            }
            odb::dbBox_create $bpin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            dict set present $key 1
            incr added
        }
    }
    $bpin setPlacementStatus FIRM
    puts "$name: $added straps on M8 and M9 added to the pin"
}

write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF).full

# ----------------------------------------------------------------------------
# Obstructions
# ----------------------------------------------------------------------------

# Signals route on M7 at most, so M8 and M9 hold the supply straps alone,
# and all of them are pins now. The writer still blocks both layers over
# the whole die, which would hide those pins from the chip's grid, so the
# two layers are taken out of the obstructions.
set full [open $::env(HANDOFF_LEF).full r]
set lef [open $::env(HANDOFF_LEF) w]
set in_obstruction 0
set skipping 0
while {[gets $full line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
        set in_obstruction 0
        set skipping 0
    } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
        set skipping [expr {$layer in {M8 M9}}]
    }
    if {!$skipping} {
        puts $lef $line
    }
}
close $full
close $lef
file delete $::env(HANDOFF_LEF).full
