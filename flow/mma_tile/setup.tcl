# ============================================================================
# setup.tcl
# Tile settings shared by every stage
# ============================================================================

source flow/common/setup.tcl

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set design_name    mma_tile
set design_sdc     $::env(TILE_SDC)
set design_netlist $::env(BUILD_DIR)/synth.v

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Square die, side in um from make. The core keeps a margin of four rows for
# the pins and the edge of the power grid.
set die_side    $::env(DIE_SIDE)
set core_margin 1.08
set site        asap7sc7p5t

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
set pin_layer_horizontal M4
set pin_layer_vertical   M5
set signal_layers        M2-M6
set clock_layers         M4-M6

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
set tap_cell      TAPCELL_ASAP7_75t_R
set tap_distance  25
set scan_flop_map {
    DFFHQNx1_ASAP7_75t_L  SDFHx1_ASAP7_75t_L
    DFFHQNx1_ASAP7_75t_R  SDFHx1_ASAP7_75t_R
    DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL
}
set synchroniser_module mma_sync

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Chains 0 to 3 carry the clk flops and chain 4 the ring_clk flops.
set scan_chains {
    {clk      0}
    {clk      1}
    {clk      2}
    {clk      3}
    {ring_clk 4}
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density  0.68
set port_buffer    BUFx2_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------
set enable_buffer      BUFx4_ASAP7_75t_R
set enable_leaf_loads  24
set enable_branch_bins 16

# ----------------------------------------------------------------------------
# Clock trees and repair
# ----------------------------------------------------------------------------
set clock_root_buffer      BUFx12f_ASAP7_75t_L
set clock_buffers          {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size     16
set clock_cluster_diameter 20
set setup_margin           5
set hold_margin            5

# Hold inside a tile reads 4 to 6 ps worse in flat timing than in the tile
# alone, so the repair on extracted wires leaves that much in the tile.
set routed_hold_margin     6

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set route_bottom_layer     M2
set route_top_layer        M6

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

# The shift mode of the released constraints holds scan enable at 1, so the
# repairs give it no arrival.
set scan_enable_timed 0

# ----------------------------------------------------------------------------
# Speed grade
# ----------------------------------------------------------------------------

# A speed grade other than the released one sets its own values over these.
if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} {
    source $::env(GRADE_SETTINGS)
}
