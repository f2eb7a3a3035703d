// Two reset domains on one clock, with the crossing mended

module rdc_case (clk, rst_a_n, rst_b_n, test_mode, scan_en, scan_in, din, dout, scan_out);
  input clk;
  input rst_a_n;
  input rst_b_n;
  input test_mode;
  input scan_en;
  input scan_in;
  input din;
  output dout;
  output scan_out;
  wire one;
  wire a_stage1;
  wire a_stage2;
  wire a_rst_sync_n;
  wire b_stage1;
  wire b_stage2;
  wire b_rst_sync_n;
  wire both_rst_n;
  wire a_q;
  wire b_q;

  // Synchronize each reset, with the pin straight through in test mode
  sg13g2_tiehi u_tie (.L_HI(one));
  sg13g2_dfrbpq_1 \u_a_reset_sync.stage1  (.CLK(clk), .D(one), .RESET_B(rst_a_n), .Q(a_stage1));
  sg13g2_dfrbpq_1 \u_a_reset_sync.stage2  (.CLK(clk), .D(a_stage1), .RESET_B(rst_a_n), .Q(a_stage2));
  sg13g2_mux2_1 u_a_reset_mux (.A0(a_stage2), .A1(rst_a_n), .S(test_mode), .X(a_rst_sync_n));
  sg13g2_dfrbpq_1 \u_b_reset_sync.stage1  (.CLK(clk), .D(one), .RESET_B(rst_b_n), .Q(b_stage1));
  sg13g2_dfrbpq_1 \u_b_reset_sync.stage2  (.CLK(clk), .D(b_stage1), .RESET_B(rst_b_n), .Q(b_stage2));
  sg13g2_mux2_1 u_b_reset_mux (.A0(b_stage2), .A1(rst_b_n), .S(test_mode), .X(b_rst_sync_n));

  // Register of domain A, after domain B's on the scan chain
  // Its scan input comes from a register that reset B clears, which only scan shift reads.
  sg13g2_sdfrbpq_1 \u_a_data.q  (.CLK(clk), .D(din), .SCD(b_q), .SCE(scan_en), .RESET_B(a_rst_sync_n), .Q(a_q));

  // Register of domain B, cleared by either reset, so reset A clears it together with its source
  sg13g2_and2_1 u_both_reset (.A(a_rst_sync_n), .B(b_rst_sync_n), .X(both_rst_n));
  sg13g2_sdfrbpq_1 \u_b_data.q  (.CLK(clk), .D(a_q), .SCD(scan_in), .SCE(scan_en), .RESET_B(both_rst_n), .Q(b_q));

  assign dout = b_q;
  assign scan_out = a_q;
endmodule
