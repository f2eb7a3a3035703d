// SRAM of 512 words of 64 bits with one read bit stuck low, a bit that only BIST reads

module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  logic [63:0] kit_dout;

  // The kit's model, renamed in a run-time copy
  RM_IHPSG13_1P_512x64_c2_bm_bist_kit u_kit (
    .A_DOUT(kit_dout),
    .*
  );

  assign A_DOUT = {kit_dout[63:54], 1'b0, kit_dout[52:0]};

endmodule
