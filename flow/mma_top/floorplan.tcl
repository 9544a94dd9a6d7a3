# ============================================================================
# floorplan.tcl
# Top outline, tile grid, blockages, pins and grid
# ============================================================================

source flow/mma_top/setup.tcl

# ----------------------------------------------------------------------------
# Netlist and constraints
# ----------------------------------------------------------------------------
read_top_views
read_verilog $design_netlist
link_design $design_name
read_constraints $design_sdc

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set tile_master [$db findMaster mma_tile]
set tile_width  [expr {double([$tile_master getWidth]) / $dbu}]
set tile_height [expr {double([$tile_master getHeight]) / $dbu}]

foreach lib [$db getLibs] {
    set site_master [$lib findSite $site]
    if {$site_master ne "NULL"} {
        break
    }
}
set site_width  [expr {double([$site_master getWidth]) / $dbu}]
set row_height  [expr {double([$site_master getHeight]) / $dbu}]

proc snap {value step} {
    expr {round($value / $step) * $step}
}

# Tile pitch is the tile plus one channel, on the tile step
set pitch_x [snap [expr {$tile_width + $channel}] $tile_step_x]
set pitch_y [snap [expr {$tile_height + $channel}] $tile_step_y]

# West and south channels
set grid_x0 [snap $channel $tile_step_x]
set grid_y0 [snap $channel $tile_step_y]

# East channel and the channel under the strip, rounded to whole sites and rows
set grid_x1      [expr {$grid_x0 + ($grid_cols - 1) * $pitch_x + $tile_width}]
set grid_y1      [expr {$grid_y0 + ($grid_rows - 1) * $pitch_y + $tile_height}]
set die_width    [snap [expr {$grid_x1 + $channel}] $site_width]
set strip_bottom [snap [expr {$grid_y1 + $channel}] $row_height]
set die_height   [expr {$strip_bottom + [snap $strip_height $row_height]}]

puts [format "Floorplan: tile %.3f x %.3f um, pitch %.3f x %.3f um" \
    $tile_width $tile_height $pitch_x $pitch_y]
puts [format "Floorplan: die %.3f x %.3f um, strip from y %.3f" \
    $die_width $die_height $strip_bottom]

# ----------------------------------------------------------------------------
# Outline and tracks
# ----------------------------------------------------------------------------
initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height] \
    -site $site
source $::env(KIT_DIR)/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------

# Tile (r, c) stands in row r from the north and column c from the west.
for {set r 0} {$r < $grid_rows} {incr r} {
    for {set c 0} {$c < $grid_cols} {incr c} {
        set x [expr {$grid_x0 + $c * $pitch_x}]
        set y [expr {$grid_y0 + ($grid_rows - 1 - $r) * $pitch_y}]
        place_macro -macro_name u_tile_${r}_${c} -location [list $x $y] -orientation R0 -exact
        [$block findInst u_tile_${r}_${c}] setPlacementStatus FIRM
    }
}

# ----------------------------------------------------------------------------
# Rows, taps and end caps
# ----------------------------------------------------------------------------

# The row pieces beside the tiles stay, although each takes two end caps and
# a tap, because the tiles' output pins need a repeater close by.
tapcell \
    -distance $tap_distance \
    -tapcell_master $tap_cell \
    -endcap_master $tap_cell \
    -halo_width_x $tile_halo_x \
    -halo_width_y $tile_halo_y

# ----------------------------------------------------------------------------
# Placement blockages
# ----------------------------------------------------------------------------

# No cell over a tile or its halo
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    odb::dbBlockage_create $block \
        [expr {[$box xMin] - round($tile_halo_x * $dbu)}] \
        [expr {[$box yMin] - round($tile_halo_y * $dbu)}] \
        [expr {[$box xMax] + round($tile_halo_x * $dbu)}] \
        [expr {[$box yMax] + round($tile_halo_y * $dbu)}]
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
source flow/mma_top/pdn.tcl

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# The pins follow the grid, so that none lands on the M5 straps, which run
# out to the die edge.
source flow/mma_top/pins.tcl

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
source flow/common/scan_swap.tcl

# ----------------------------------------------------------------------------
# Fence for the strip
# ----------------------------------------------------------------------------

# The channels below the strip take only the repeaters and clock buffers that
# repair and the tree add. The timing-driven placer moves registers and their
# logic along long paths even across blockages, so the top's own cells are
# fenced into the strip. The fence follows the scan swap, which takes swapped
# cells out of groups.
# A revision with a west port stage (west_stage_width set) gives the strip's
# west end, over the strip's full height, to a region of the stage's own,
# and the strip's fence starts at its east edge.
set strip_west 0
if {[info exists west_stage_width]} {
    set strip_west [expr {ceil($west_stage_width / $site_width - 1e-6) * $site_width}]
}
set strip [odb::dbRegion_create $block strip]
$strip setRegionType INCLUSIVE
odb::dbBox_create $strip [expr {round($strip_west * $dbu)}] [expr {round($strip_bottom * $dbu)}] \
    [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]
set strip_cells [odb::dbGroup_create $strip strip_cells]
set fenced 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
        continue
    }
    $strip_cells addInst $inst
    incr fenced
}
puts "Floorplan: $fenced cells fenced into the strip"
if {[info exists west_stage_width]} {
    create_west_stage 0 $strip_west $strip_bottom $die_height
}

# ----------------------------------------------------------------------------
# Reports and database
# ----------------------------------------------------------------------------
report_design_area
save_stage floorplan
