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

# Scan enable is held high for the whole shift, so every flop takes its scan
# input and every clock gate is open through its test enable.
set_case_analysis 1 [get_ports scan_en]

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

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

# The two clocks stay asynchronous in shift, and the functional crossings
# between them keep the bound of the functional mode, one core period.
set_max_delay $crossing_limit -ignore_clock_latency -from [get_clocks clk]      -to [get_clocks ring_clk]
set_max_delay $crossing_limit -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]

# Hold between the asynchronous clocks has no meaning, since their phase drifts.
set_false_path -hold -from [get_clocks clk]      -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
