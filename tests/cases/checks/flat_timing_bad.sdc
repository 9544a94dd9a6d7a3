# ============================================================================
# flat_timing_bad.sdc
# Clock shorter than the block's path
# ============================================================================

create_clock -name clk -period 30 [get_ports clk]
set_input_delay  0 -clock clk [get_ports d]
set_output_delay 0 -clock clk [get_ports q]
