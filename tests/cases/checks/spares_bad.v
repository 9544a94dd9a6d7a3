// ============================================================================
// spares_bad.v
// One broken spare cluster of two expected
// ============================================================================

// The NAND has an input off the tie cells, the inverter drives a register,
// the second scan flop is off the chain, and the register stands far away.
module spares_bad (clk, scan_en, scan_in, scan_out);
  input clk;
  input scan_en;
  input [0:0] scan_in;
  output [0:0] scan_out;

  wire tie_high;
  wire tie_low;
  wire q0;
  wire d0;

  TIEHIx1_ASAP7_75t_R spare_a_tie_high_0 (.H(tie_high));
  TIELOx1_ASAP7_75t_R spare_a_tie_low_0 (.L(tie_low));
  NAND2x1_ASAP7_75t_R spare_a_nand2_0 (.A(tie_high), .B(q0));
  INVx1_ASAP7_75t_R spare_a_inv_0 (.A(tie_high), .Y(d0));
  SDFHx1_ASAP7_75t_R r0 (.CLK(clk), .D(d0), .SE(scan_en), .SI(scan_in[0]), .QN(q0));
  SDFHx1_ASAP7_75t_R spare_a_flop_0 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(q0), .QN(scan_out[0]));
  SDFHx1_ASAP7_75t_R spare_a_flop_1 (.CLK(clk), .D(tie_low), .SE(scan_en));
endmodule
