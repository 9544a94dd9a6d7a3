# ============================================================================
# mma_top_func.sdc
# Unit top constraints, functional mode, speed grade 1200
# ============================================================================

# Times in ps, capacitances in fF

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk      -period 833.3 [get_ports clk]
create_clock -name ring_clk -period 4000  [get_ports ring_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan shift is off in the functional mode
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl

set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# operand vectors
set operand_ports [get_ports {opnd_row_data[*] opnd_row_par[*] opnd_col_data[*] opnd_col_par[*]}]
set_input_delay {*}$core -max 334 $operand_ports
set_input_delay {*}$core -min 0   $operand_ports

# operation link
set link_inputs [get_ports {op_valid op_data[*]}]
set_input_delay  {*}$core -max 374 $link_inputs
set_input_delay  {*}$core -min 0   $link_inputs
set_output_delay {*}$core -max 374 [get_ports op_ready]
set_output_delay {*}$core -min 0   [get_ports op_ready]

# readout
set readout_outputs [get_ports {rd_valid rd_data[*] rd_ecc[*] rd_last}]
set_input_delay  {*}$core -max 418 [get_ports rd_ready]
set_input_delay  {*}$core -min 0   [get_ports rd_ready]
set_output_delay {*}$core -max 418 $readout_outputs
set_output_delay {*}$core -min 0   $readout_outputs

# error and retry
set error_outputs [get_ports {err_valid err_tag[*] err_kind[*] err_retry err_resend err_fatal}]
set_output_delay {*}$core -max 458 $error_outputs
set_output_delay {*}$core -min 0   $error_outputs

# control ring
set ring_inputs [get_ports {ring_in ring_shift ring_update ring_capture}]
set_input_delay  {*}$ring -max 1600 $ring_inputs
set_input_delay  {*}$ring -min 0    $ring_inputs
set_output_delay {*}$ring -max 1600 [get_ports ring_out]
set_output_delay {*}$ring -min 0    [get_ports ring_out]

# scan chains, 16 to 19 and 24 on ring_clk
set ring_chains {16 17 18 19 24}
set core_chains {}
for {set chain 0} {$chain < 25} {incr chain} {
  if {$chain ni $ring_chains} {
    lappend core_chains $chain
  }
}
set core_scan_in  [get_ports [lmap chain $core_chains {string cat "scan_in\[" $chain "\]"}]]
set core_scan_out [get_ports [lmap chain $core_chains {string cat "scan_out\[" $chain "\]"}]]
set ring_scan_in  [get_ports [lmap chain $ring_chains {string cat "scan_in\[" $chain "\]"}]]
set ring_scan_out [get_ports [lmap chain $ring_chains {string cat "scan_out\[" $chain "\]"}]]

# Scan ports carry no data while scan_en is 0. They keep the operand budget
# on clk and the ring budget on ring_clk, so that every endpoint stays timed.
set_input_delay  {*}$core -max 334  $core_scan_in
set_input_delay  {*}$core -min 0    $core_scan_in
set_output_delay {*}$core -max 334  $core_scan_out
set_output_delay {*}$core -min 0    $core_scan_out
set_input_delay  {*}$ring -max 1600 $ring_scan_in
set_input_delay  {*}$ring -min 0    $ring_scan_in
set_output_delay {*}$ring -max 1600 $ring_scan_out
set_output_delay {*}$ring -min 0    $ring_scan_out

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# rst_n and ring_rst_n assert asynchronously and are released through the
# reset synchronisers, so they are bounded to one core period and have no
# hold check.
set reset_ports [get_ports {rst_n ring_rst_n}]
set_max_delay 833.3 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# ----------------------------------------------------------------------------
# Crossings between clk and ring_clk
# ----------------------------------------------------------------------------
# The two clocks are asynchronous. Every crossing goes through a two-flop
# synchroniser or a handshake whose data is held stable, so the paths are
# bounded to one core period and have no hold check.
set_max_delay 833.3 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 833.3 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
