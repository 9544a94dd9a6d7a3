// ============================================================================
// gated_share_bad.v
// One of four flops behind a clock gate
// ============================================================================

module gated_bad (clk, enable, d, q);
  input clk;
  input enable;
  input [3:0] d;
  output [3:0] q;
  wire gated_clk;
  wire buffered_clk;
  wire [3:0] q_n;

  ICGx1_ASAP7_75t_R gate (.CLK(clk), .ENA(enable), .SE(1'b0), .GCLK(gated_clk));
  BUFx2_ASAP7_75t_R root_buffer (.A(clk), .Y(buffered_clk));

  DFFHQNx1_ASAP7_75t_R gated_flop (.CLK(gated_clk), .D(d[0]), .QN(q_n[0]));
  DFFHQNx1_ASAP7_75t_R free_flop_1 (.CLK(buffered_clk), .D(d[1]), .QN(q_n[1]));
  DFFHQNx1_ASAP7_75t_R free_flop_2 (.CLK(buffered_clk), .D(d[2]), .QN(q_n[2]));
  DFFHQNx1_ASAP7_75t_R free_flop_3 (.CLK(clk), .D(d[3]), .QN(q_n[3]));

  INVx1_ASAP7_75t_R out_0 (.A(q_n[0]), .Y(q[0]));
  INVx1_ASAP7_75t_R out_1 (.A(q_n[1]), .Y(q[1]));
  INVx1_ASAP7_75t_R out_2 (.A(q_n[2]), .Y(q[2]));
  INVx1_ASAP7_75t_R out_3 (.A(q_n[3]), .Y(q[3]));
endmodule
