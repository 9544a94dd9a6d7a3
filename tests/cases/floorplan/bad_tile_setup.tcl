# ============================================================================
# bad_tile_setup.tcl
# Tile layer settings with a planted M7 signal layer
# ============================================================================

set signal_layers        M2-M7
set clock_layers         M4-M6
