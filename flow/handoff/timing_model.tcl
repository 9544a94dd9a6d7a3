# ============================================================================
# timing_model.tcl
# Top timing model of one corner
# ============================================================================

source flow/common/setup.tcl

set corner $::env(HANDOFF_CORNER)

# One corner a session, with the tile's view of the same corner, and an SDC
# without the port driver, so that the arcs hold neither another corner's
# delays nor the driver's. The ports count from the built tree.
set ::clock_tree_built 1
read_kit $::env(HANDOFF_LIBS)
read_lef $::env(TILE_LEF)
read_liberty $::env(HANDOFF_TILE_LIB)
read_db $::env(TOP_DB)
read_sdc $::env(HANDOFF_SDC)
source $::env(KIT_DIR)/setRC.tcl
read_spef $::env(TOP_SPEF)

write_timing_model -library_name mma_top_$corner -cell_name mma_top $::env(HANDOFF_LIB)
