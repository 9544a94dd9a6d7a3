# ============================================================================
# clock_tree_bad.sdc
# One clock for the late block tree
# ============================================================================

create_clock -name clk -period 500 [get_ports clk]
set_input_delay 0 -clock clk [get_ports d]
