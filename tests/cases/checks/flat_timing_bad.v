// ============================================================================
// flat_timing_bad.v
// Two-level netlist whose path misses a short clock
// ============================================================================

module timing_block (clk, d, q);
  input clk;
  input d;
  output q;
  wire q_n;
  wire [3:0] stage;

  INVx1_ASAP7_75t_R delay_0 (.A(d), .Y(stage[0]));
  INVx1_ASAP7_75t_R delay_1 (.A(stage[0]), .Y(stage[1]));
  INVx1_ASAP7_75t_R delay_2 (.A(stage[1]), .Y(stage[2]));
  INVx1_ASAP7_75t_R delay_3 (.A(stage[2]), .Y(stage[3]));
  DFFHQNx1_ASAP7_75t_R capture (.CLK(clk), .D(stage[3]), .QN(q_n));
  INVx1_ASAP7_75t_R out (.A(q_n), .Y(q));
endmodule

module timing_bad (clk, d, q);
  input clk;
  input d;
  output q;
  wire launch_n;
  wire launch;

  DFFHQNx1_ASAP7_75t_R launch_flop (.CLK(clk), .D(d), .QN(launch_n));
  INVx1_ASAP7_75t_R launch_out (.A(launch_n), .Y(launch));
  timing_block u_block_0 (.clk(clk), .d(launch), .q(q));
endmodule
