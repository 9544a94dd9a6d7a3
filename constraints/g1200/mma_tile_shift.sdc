# ============================================================================
# mma_tile_shift.sdc
# Tile constraints, scan shift mode, speed grade 1200
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
set shift_period    10000.0
set crossing_limit  833.3

create_clock -name clk      -period $shift_period [get_ports clk]
create_clock -name ring_clk -period $shift_period [get_ports ring_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan enable is no constant here, so that its switch between the last shift
# and the capture is timed into every scan flop and clock gate test input.
# The functional inputs of the flops are then timed at the shift period too.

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
set clk_inputs [get_ports {rst_n ctl_* row_mask[*] col_mask[*] row_data[*] row_res[*] col_data[*] col_res[*] scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set clk_outputs [get_ports {rd_valid rd_word[*] err_residue err_ckpt err_ckpt_fatal err_busy scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set ring_inputs [get_ports {ring_rst_n ring_in ring_shift ring_update ring_capture scan_in[4]}]
set ring_outputs [get_ports {ring_out scan_out[4]}]

# ----------------------------------------------------------------------------
# Port budgets, 40% of the shift period on every port
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl

set port_budget [expr {0.4 * $shift_period}]
set clk_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

set_input_delay  {*}$clk_outside -max $port_budget $clk_inputs
set_input_delay  {*}$clk_outside -min 0            $clk_inputs
set_output_delay {*}$clk_outside -max $port_budget $clk_outputs
set_output_delay {*}$clk_outside -min 0            $clk_outputs

set_input_delay  {*}$ring_outside -max $port_budget $ring_inputs
set_input_delay  {*}$ring_outside -min 0            $ring_inputs
set_output_delay {*}$ring_outside -max $port_budget $ring_outputs
set_output_delay {*}$ring_outside -min 0            $ring_outputs

# Scan enable is an input of clk. The tester drives both clocks at one
# period and phase in this mode, so it is timed from this budget into the
# flops of both clocks, with setup and hold.
set_input_delay {*}$clk_outside -max $port_budget [get_ports scan_en]
set_input_delay {*}$clk_outside -min 0            [get_ports scan_en]

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

# The functional crossings start at registers and keep the bound of the
# functional mode, one core period, with no hold check, since the phase of
# the two clocks drifts in the function.
set clk_registers  [all_registers -clock clk -clock_pins]
set ring_registers [all_registers -clock ring_clk -clock_pins]
set_max_delay $crossing_limit -ignore_clock_latency -from $clk_registers  -to [get_clocks ring_clk]
set_max_delay $crossing_limit -ignore_clock_latency -from $ring_registers -to [get_clocks clk]
set_false_path -hold -from $clk_registers  -to [get_clocks ring_clk]
set_false_path -hold -from $ring_registers -to [get_clocks clk]
