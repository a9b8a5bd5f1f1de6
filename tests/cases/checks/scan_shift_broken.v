// ============================================================================
// scan_shift_broken.v: four short chains, one cut and one short
// ============================================================================
// Chain 1 skips flop b1, whose output reaches nothing, and chain 2 is cut at
// the SI of c1, which is tied low.
module scan_case (clk, scan_en, scan_in, scan_out);
  input clk;
  input scan_en;
  input [3:0] scan_in;
  output [3:0] scan_out;
  wire a0_qn, a1_qn, b0_qn, b1_qn, c0_qn, c1_qn, d0_qn, d1_qn;

  // Chain 0
  SDFHx1_ASAP7_75t_L a0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(a0_qn));
  SDFHx1_ASAP7_75t_L a1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(a0_qn), .QN(a1_qn));
  SDFHx1_ASAP7_75t_L a2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(a1_qn), .QN(scan_out[0]));

  // Chain 1
  SDFHx1_ASAP7_75t_L b0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(b0_qn));
  SDFHx1_ASAP7_75t_L b1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(b0_qn), .QN(b1_qn));
  SDFHx1_ASAP7_75t_L b2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(b0_qn), .QN(scan_out[1]));

  // Chain 2
  SDFHx1_ASAP7_75t_L c0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[2]), .QN(c0_qn));
  SDFHx1_ASAP7_75t_L c1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(1'b0), .QN(c1_qn));
  SDFHx1_ASAP7_75t_L c2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(c1_qn), .QN(scan_out[2]));

  // Chain 3
  SDFHx1_ASAP7_75t_L d0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[3]), .QN(d0_qn));
  SDFHx1_ASAP7_75t_L d1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(d0_qn), .QN(d1_qn));
  SDFHx1_ASAP7_75t_L d2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(d1_qn), .QN(scan_out[3]));
endmodule
