# ============================================================================
# mma_top_shift.sdc
# Unit top constraints, scan shift mode, speed grade 1200
# ============================================================================

# Times in ps, capacitances in fF

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk      -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan enable is no constant here, so that its switch between the last shift
# and the capture is timed into every scan flop and clock gate test input.
# The functional inputs of the flops are then timed at the shift period too.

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

# scan chains: 16 to 19 and 24 on ring_clk, the rest on clk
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

# inputs on clk
set core_inputs [get_ports {op_valid op_data[*] opnd_row_data[*] opnd_row_par[*] opnd_col_data[*] opnd_col_par[*] rd_ready}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0    $core_inputs
set_input_delay {*}$core -max 4000 $core_scan_in
set_input_delay {*}$core -min 0    $core_scan_in

# outputs on clk
set core_outputs [get_ports {op_ready rd_valid rd_data[*] rd_ecc[*] rd_last err_valid err_tag[*] err_kind[*] err_retry err_resend err_fatal}]
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0    $core_outputs
set_output_delay {*}$core -max 4000 $core_scan_out
set_output_delay {*}$core -min 0    $core_scan_out

# ports on ring_clk
set ring_inputs [get_ports {ring_in ring_shift ring_update ring_capture}]
set_input_delay  {*}$ring -max 4000 $ring_inputs
set_input_delay  {*}$ring -min 0    $ring_inputs
set_input_delay  {*}$ring -max 4000 $ring_scan_in
set_input_delay  {*}$ring -min 0    $ring_scan_in
set_output_delay {*}$ring -max 4000 [get_ports ring_out]
set_output_delay {*}$ring -min 0    [get_ports ring_out]
set_output_delay {*}$ring -max 4000 $ring_scan_out
set_output_delay {*}$ring -min 0    $ring_scan_out

# Scan enable is an input of clk. The tester drives both clocks at one
# period and phase in this mode, so it is timed from this budget into the
# flops of both clocks, with setup and hold.
set_input_delay {*}$core -max 4000 [get_ports scan_en]
set_input_delay {*}$core -min 0    [get_ports scan_en]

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
# Functional crossings start at registers and go through synchronisers or a
# held handshake, so they are bounded to one core period and have no hold
# check, since the phase of the two clocks drifts in the function.
# A hardened tile takes both clocks, and a tile named in -from would take
# the bound for all its paths, so the lists hold only registers of cells.
set clk_registers {}
set ring_registers {}
foreach clock {clk ring_clk} {
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[[[$pin instance] cell] name] eq "mma_tile"} {
            continue
        }
        if {$clock eq "clk"} {
            lappend clk_registers $pin
        } else {
            lappend ring_registers $pin
        }
    }
}
set_max_delay 833.3 -ignore_clock_latency -from $clk_registers  -to [get_clocks ring_clk]
set_max_delay 833.3 -ignore_clock_latency -from $ring_registers -to [get_clocks clk]
set_false_path -hold -from $clk_registers  -to [get_clocks ring_clk]
set_false_path -hold -from $ring_registers -to [get_clocks clk]
