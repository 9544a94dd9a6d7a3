# ============================================================================
# mma_tile_func.sdc
# Tile constraints, functional mode, speed grade 1200
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
set clk_period      833.3
set ring_period     4000.0

create_clock -name clk      -period $clk_period  [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan shift is off in the functional mode, so every scan multiplexer selects
# its functional input and every clock gate follows its own enable.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# Port electrical environment
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------
set clk_inputs [get_ports {rst_n ctl_valid ctl_clear ctl_commit ctl_abort ctl_restore ctl_drain
                           row_mask[*] col_mask[*] row_data[*] row_res[*] col_data[*] col_res[*]}]
set enable_input [get_ports ctl_enable]
set clk_outputs [get_ports {rd_valid rd_word[*] err_residue err_ckpt err_ckpt_fatal err_busy}]
set ring_inputs [get_ports {ring_rst_n ring_in ring_shift ring_update ring_capture}]
set ring_outputs [get_ports {ring_out}]
set clk_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set ring_scan_inputs [get_ports {scan_in[4]}]
set ring_scan_outputs [get_ports {scan_out[4]}]

# ----------------------------------------------------------------------------
# Core clock ports
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl

set clk_budget [expr {0.6 * $clk_period}]
set clk_outside [at_mean_arrival clk]

set_input_delay  {*}$clk_outside -max $clk_budget $clk_inputs
set_input_delay  {*}$clk_outside -min 0           $clk_inputs
set_output_delay {*}$clk_outside -max $clk_budget $clk_outputs
set_output_delay {*}$clk_outside -min 0           $clk_outputs

# The tile enable reaches the input clock gate with no register between, and
# the tree clocks that gate ahead of the registers. Its budget therefore
# counts from the gate's own clock pin. The earliest change is taken at the
# clock port's edge, ahead of any arrival in the tile, so hold stays safe.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set gate_outside [list -clock clk -reference_pin [get_pins {u_gate_t0.u_icg/CLK}]]
} else {
    set gate_outside [list -clock clk]
}

set_input_delay  {*}$gate_outside -max $clk_budget $enable_input
set_input_delay  -clock clk       -min 0           $enable_input

set_input_delay  {*}$clk_outside -max $clk_budget $clk_scan_inputs
set_input_delay  {*}$clk_outside -min 0           $clk_scan_inputs
set_output_delay {*}$clk_outside -max $clk_budget $clk_scan_outputs
set_output_delay {*}$clk_outside -min 0           $clk_scan_outputs

# ----------------------------------------------------------------------------
# Ring clock ports
# ----------------------------------------------------------------------------
set ring_budget 1600.0
set ring_outside [at_mean_arrival ring_clk]

set_input_delay  {*}$ring_outside -max $ring_budget $ring_inputs
set_input_delay  {*}$ring_outside -min 0            $ring_inputs
set_output_delay {*}$ring_outside -max $ring_budget $ring_outputs
set_output_delay {*}$ring_outside -min 0            $ring_outputs

set_input_delay  {*}$ring_outside -max $ring_budget $ring_scan_inputs
set_input_delay  {*}$ring_outside -min 0            $ring_scan_inputs
set_output_delay {*}$ring_outside -max $ring_budget $ring_scan_outputs
set_output_delay {*}$ring_outside -min 0            $ring_scan_outputs

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

# The ring controls enter clk through two-flop synchronisers and the status
# copy returns by a request and acknowledge handshake, so no edge of one clock
# relates to the other. Each crossing path is held to one core period, which
# keeps the synchroniser input and the held fields within one clk cycle.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk]      -to [get_clocks ring_clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]

# Hold between the asynchronous clocks has no meaning, since their phase drifts.
set_false_path -hold -from [get_clocks clk]      -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
