# ============================================================================
# views.tcl
# Tile abstract and timing model for the top
# ============================================================================

source flow/mma_tile/setup.tcl

set stage   $::env(VIEW_STAGE)
set out_dir $::env(VIEW_DIR)
set corner  $::env(VIEW_CORNER)

# ----------------------------------------------------------------------------
# Abstract, outline, pins and supply pins
# ----------------------------------------------------------------------------
if {$corner eq "none"} {
    read_kit $::env(SS_LIBS)
    read_db $::env(BUILD_DIR)/$stage.odb
    write_abstract_lef -bloat_occupied_layers $out_dir/mma_tile.lef
    exit
}

# ----------------------------------------------------------------------------
# Timing model of one corner
# ----------------------------------------------------------------------------

# One corner a session, and an SDC without the port driver, so that the
# model's arcs hold neither another corner's delays nor the driver's. Behind
# the clock tree the ports count from its mean arrival.
if {$stage in {cts final}} {
    set ::clock_tree_built 1
}
read_kit $::env(VIEW_LIBS)
read_db $::env(BUILD_DIR)/$stage.odb
read_sdc $out_dir/views.sdc
source $::env(KIT_DIR)/setRC.tcl
if {$stage eq "final"} {
    read_spef $::env(BUILD_DIR)/final.spef
} else {
    estimate_parasitics -placement
}
write_timing_model -library_name mma_tile_$corner -cell_name mma_tile $out_dir/mma_tile_$corner.lib
