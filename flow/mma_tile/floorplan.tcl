# ============================================================================
# floorplan.tcl
# Tile outline, rows, taps, pins and scan flops
# ============================================================================

source flow/mma_tile/setup.tcl

# ----------------------------------------------------------------------------
# Netlist and constraints
# ----------------------------------------------------------------------------
read_kit $::env(SS_LIBS)
read_verilog $design_netlist
link_design $design_name
read_constraints $design_sdc

# ----------------------------------------------------------------------------
# Outline and rows
# ----------------------------------------------------------------------------
set core_high [expr {$die_side - $core_margin}]
initialize_floorplan \
    -die_area  [list 0 0 $die_side $die_side] \
    -core_area [list $core_margin $core_margin $core_high $core_high] \
    -site $site
source $::env(KIT_DIR)/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Taps and end caps
# ----------------------------------------------------------------------------
tapcell \
    -distance $tap_distance \
    -tapcell_master $tap_cell \
    -endcap_master $tap_cell

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------
proc port_names {patterns} {
    lmap port [get_ports $patterns] { get_full_name $port }
}

# Row operands enter on the west beside the cell row that reads them, and
# column operands on the north above their cell column. Row 0 and column 0
# are the north and west ones.
set band [expr {$die_side / 4.0}]
for {set i 0} {$i < 4} {incr i} {
    set high [expr {$die_side - $i * $band}]
    set low  [expr {$high - $band}]
    set pins [list row_res\[[expr {2 * $i}]\] row_res\[[expr {2 * $i + 1}]\]]
    for {set bit 0} {$bit < 8} {incr bit} {
        lappend pins row_data\[[expr {8 * $i + $bit}]\]
    }
    set_io_pin_constraint -pin_names $pins -region left:$low-$high
}
for {set j 0} {$j < 4} {incr j} {
    set low  [expr {$j * $band}]
    set high [expr {$low + $band}]
    set pins [list col_res\[[expr {2 * $j}]\] col_res\[[expr {2 * $j + 1}]\]]
    for {set bit 0} {$bit < 8} {incr bit} {
        lappend pins col_data\[[expr {8 * $j + $bit}]\]
    }
    set_io_pin_constraint -pin_names $pins -region top:$low-$high
}

# Clock, reset and operation control sit at the middle of the west edge.
set middle_low  [expr {$die_side / 2.0 - 6.0}]
set middle_high [expr {$die_side / 2.0 + 6.0}]
set_io_pin_constraint \
    -pin_names [port_names {clk rst_n ctl_* row_mask[*] col_mask[*]}] \
    -region left:$middle_low-$middle_high

set_io_pin_constraint \
    -pin_names [port_names {rd_valid rd_word[*] err_*}] \
    -region right:*
set_io_pin_constraint \
    -pin_names [port_names {ring_* scan_en scan_in[4] scan_out[4]}] \
    -region bottom:*

# Each clk scan chain starts and ends in its own quarter of the south edge,
# under the stripe of flops that it runs through.
for {set k 0} {$k < 4} {incr k} {
    set low  [expr {$k * $band}]
    set high [expr {$low + $band}]
    set_io_pin_constraint -pin_names [list scan_in\[$k\] scan_out\[$k\]] -region bottom:$low-$high
}

place_pins \
    -hor_layers $pin_layer_horizontal \
    -ver_layers $pin_layer_vertical \
    -min_distance 0.192

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
source flow/common/scan_swap.tcl

# ----------------------------------------------------------------------------
# Reports and database
# ----------------------------------------------------------------------------
report_design_area
save_stage floorplan
