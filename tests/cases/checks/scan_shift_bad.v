// ============================================================================
// scan_shift_bad.v
// Two chains, the second broken by a low scan enable
// ============================================================================

module scan_bad (clk, scan_en, d, scan_in, scan_out);
  input clk;
  input scan_en;
  input d;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire [2:0] first_q;
  wire [2:0] second_q;

  // Chain 0
  SDFHx1_ASAP7_75t_R first_0 (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[0]), .QN(first_q[0]));
  SDFHx1_ASAP7_75t_R first_1 (.CLK(clk), .D(d), .SE(scan_en), .SI(first_q[0]), .QN(first_q[1]));
  SDFHx1_ASAP7_75t_R first_2 (.CLK(clk), .D(d), .SE(scan_en), .SI(first_q[1]), .QN(first_q[2]));
  BUFx2_ASAP7_75t_R first_out (.A(first_q[2]), .Y(scan_out[0]));

  // Chain 1, whose middle flop never takes its scan input
  SDFHx1_ASAP7_75t_R second_0 (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[1]), .QN(second_q[0]));
  SDFHx1_ASAP7_75t_R second_1 (.CLK(clk), .D(d), .SE(1'b0), .SI(second_q[0]), .QN(second_q[1]));
  SDFHx1_ASAP7_75t_R second_2 (.CLK(clk), .D(d), .SE(scan_en), .SI(second_q[1]), .QN(second_q[2]));
  INVx1_ASAP7_75t_R second_out (.A(second_q[2]), .Y(scan_out[1]));
endmodule
