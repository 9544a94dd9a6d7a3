# ============================================================================
# pins.tcl
# Top pin sides and order
# ============================================================================

# Needs the floorplan's die_width, die_height, grid_x0, pitch_x, tile_width.

proc port_names {patterns} {
    lsort -dictionary [lmap port [get_ports $patterns] { get_full_name $port }]
}

proc edge_span {edge low high} {
    format "%s:%.3f-%.3f" $edge $low $high
}

# ----------------------------------------------------------------------------
# North: link and operands over the middle, clock and reset at the centre
# ----------------------------------------------------------------------------
set middle [expr {$die_width / 2.0}]

# The pins take the whole middle 60% of the edge, because their wires fan
# out sideways in the strip's upper rows to the input registers. They are
# placed freely within their stretch, since the grid's M5 straps leave no
# run of free tracks long enough for a whole group.
set_io_pin_constraint \
    -pin_names [concat [port_names {op_ready op_valid}] [port_names {op_data[*]}]] \
    -region [edge_span top [expr {0.205 * $die_width}] [expr {0.29 * $die_width}]]
set_io_pin_constraint \
    -pin_names [concat [port_names {opnd_row_data[*]}] [port_names {opnd_row_par[*]}]] \
    -region [edge_span top [expr {0.29 * $die_width}] [expr {$middle - 3.0}]]
set_io_pin_constraint -group -order \
    -pin_names {clk rst_n} \
    -region [edge_span top [expr {$middle - 2.0}] [expr {$middle + 2.0}]]
set_io_pin_constraint \
    -pin_names [concat [port_names {opnd_col_data[*]}] [port_names {opnd_col_par[*]}]] \
    -region [edge_span top [expr {$middle + 3.0}] [expr {0.795 * $die_width}]]

# ----------------------------------------------------------------------------
# West, north end: readout and error
# ----------------------------------------------------------------------------
set_io_pin_constraint -group -order \
    -pin_names [port_names {err_*}] \
    -region [edge_span left [expr {$die_height - 8.0}] [expr {$die_height - 1.0}]]
set_io_pin_constraint -group -order \
    -pin_names [concat [port_names {rd_ready rd_valid rd_last}] [port_names {rd_ecc[*]}] [port_names {rd_data[*]}]] \
    -region [edge_span left [expr {$die_height - 44.0}] [expr {$die_height - 9.0}]]

# ----------------------------------------------------------------------------
# South: scan under each tile column, ring and the top's own chains in the middle
# ----------------------------------------------------------------------------

# Column c holds chains 4c to 4c+3 on clk and 16+c on ring_clk.
for {set c 0} {$c < $grid_cols} {incr c} {
    set chains [list [expr {4 * $c}] [expr {4 * $c + 1}] [expr {4 * $c + 2}] [expr {4 * $c + 3}] [expr {16 + $c}]]
    set pins {}
    foreach chain $chains {
        lappend pins scan_in\[$chain\] scan_out\[$chain\]
    }
    set low [expr {$grid_x0 + $c * $pitch_x + 0.4 * $tile_width}]
    set_io_pin_constraint -group -order -pin_names $pins \
        -region [edge_span bottom $low [expr {$low + 0.2 * $tile_width}]]
}

set pins [port_names {ring_* scan_en}]
foreach chain {20 21 22 23 24} {
    lappend pins scan_in\[$chain\] scan_out\[$chain\]
}
set low [expr {$grid_x0 + $pitch_x + $tile_width}]
set_io_pin_constraint -group -order -pin_names $pins \
    -region [edge_span bottom [expr {$low + 0.5}] [expr {$grid_x0 + 2 * $pitch_x - 0.5}]]

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
place_pins \
    -hor_layers $pin_layer_horizontal \
    -ver_layers $pin_layer_vertical
