// ============================================================================
// slvt_share_bad.v
// Three of four cells in SLVT
// ============================================================================

module slvt_bad (a, y);
  input a;
  output y;
  wire [2:0] stage;

  INVx1_ASAP7_75t_SL first (.A(a), .Y(stage[0]));
  INVx1_ASAP7_75t_SL second (.A(stage[0]), .Y(stage[1]));
  INVx1_ASAP7_75t_SL third (.A(stage[1]), .Y(stage[2]));
  INVx1_ASAP7_75t_R fourth (.A(stage[2]), .Y(y));
endmodule
