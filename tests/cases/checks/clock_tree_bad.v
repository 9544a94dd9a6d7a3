// ============================================================================
// clock_tree_bad.v
// Two-level netlist with a late, slow block clock
// ============================================================================

module clock_block (clk, d);
  input clk;
  input d;
  wire [5:0] delayed;
  wire leaf;
  wire [7:0] q_n;

  BUFx2_ASAP7_75t_R delay_0 (.A(clk), .Y(delayed[0]));
  BUFx2_ASAP7_75t_R delay_1 (.A(delayed[0]), .Y(delayed[1]));
  BUFx2_ASAP7_75t_R delay_2 (.A(delayed[1]), .Y(delayed[2]));
  BUFx2_ASAP7_75t_R delay_3 (.A(delayed[2]), .Y(delayed[3]));
  BUFx2_ASAP7_75t_R delay_4 (.A(delayed[3]), .Y(delayed[4]));
  BUFx2_ASAP7_75t_R delay_5 (.A(delayed[4]), .Y(delayed[5]));
  HB1xp67_ASAP7_75t_R leaf_driver (.A(delayed[5]), .Y(leaf));
  DFFHQNx1_ASAP7_75t_R capture_0 (.CLK(leaf), .D(d), .QN(q_n[0]));
  DFFHQNx1_ASAP7_75t_R capture_1 (.CLK(leaf), .D(d), .QN(q_n[1]));
  DFFHQNx1_ASAP7_75t_R capture_2 (.CLK(leaf), .D(d), .QN(q_n[2]));
  DFFHQNx1_ASAP7_75t_R capture_3 (.CLK(leaf), .D(d), .QN(q_n[3]));
  DFFHQNx1_ASAP7_75t_R capture_4 (.CLK(leaf), .D(d), .QN(q_n[4]));
  DFFHQNx1_ASAP7_75t_R capture_5 (.CLK(leaf), .D(d), .QN(q_n[5]));
  DFFHQNx1_ASAP7_75t_R capture_6 (.CLK(leaf), .D(d), .QN(q_n[6]));
  DFFHQNx1_ASAP7_75t_R capture_7 (.CLK(leaf), .D(d), .QN(q_n[7]));
endmodule

module clock_bad (clk, d);
  input clk;
  input d;
  wire root;
  wire [1:0] q_n;

  BUFx4_ASAP7_75t_R root_driver (.A(clk), .Y(root));
  DFFHQNx1_ASAP7_75t_R strip_0 (.CLK(root), .D(d), .QN(q_n[0]));
  DFFHQNx1_ASAP7_75t_R strip_1 (.CLK(root), .D(d), .QN(q_n[1]));
  clock_block u_block_0 (.clk(root), .d(d));
  clock_block u_block_1 (.clk(root), .d(d));
endmodule
