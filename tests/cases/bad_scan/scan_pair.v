// ============================================================================
// scan_pair.v : two short scan chains, the second one cut
// ============================================================================
// f1_2 takes its scan input from a tie instead of f1_1, so chain 1 shifts
// a constant where the chain definitions promise three flops.
module scan_pair (clk, ring_clk, rst_n, test_mode, scan_en, d, scan_in, scan_out);
  input clk;
  input ring_clk;
  input rst_n;
  input test_mode;
  input scan_en;
  input d;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire n0_0;
  wire n0_1;
  wire n1_0;
  wire n1_lockup;
  wire n1_mux;
  wire n1_1;
  wire scan_en_low;
  wire tie_low;

  SDFHx1_ASAP7_75t_R f0_0 (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[0]), .QN(n0_0));
  SDFHx1_ASAP7_75t_R f0_1 (.CLK(clk), .D(d), .SE(scan_en), .SI(n0_0), .QN(n0_1));
  SDFHx1_ASAP7_75t_L f0_2 (.CLK(clk), .D(d), .SE(scan_en), .SI(n0_1), .QN(scan_out[0]));

  SDFHx1_ASAP7_75t_R f1_0 (.CLK(ring_clk), .D(d), .SE(scan_en), .SI(scan_in[1]), .QN(n1_0));
  DLLx1_ASAP7_75t_R lockup_1 (.CLK(ring_clk), .D(n1_0), .Q(n1_lockup));
  INVx1_ASAP7_75t_R scan_en_inverter (.A(scan_en), .Y(scan_en_low));
  AO22x1_ASAP7_75t_R f1_1_scan_mux (.A1(d), .A2(scan_en_low), .B1(n1_lockup), .B2(scan_en), .Y(n1_mux));
  DFFASRHQNx1_ASAP7_75t_R f1_1 (.CLK(clk), .D(n1_mux), .RESETN(rst_n), .SETN(1'b1), .QN(n1_1));
  TIELOx1_ASAP7_75t_R tie (.L(tie_low));
  SDFHx1_ASAP7_75t_SL f1_2 (.CLK(clk), .D(n1_1), .SE(scan_en), .SI(tie_low), .QN(scan_out[1]));
endmodule
