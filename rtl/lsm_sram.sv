// Ring buffer SRAM wrapper

module lsm_sram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_select,
  input  logic        write,
  input  logic        read,
  input  logic [7:0]  address,
  input  logic [47:0] write_data,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [7:0]  bist_address,
  input  logic [47:0] bist_write_data,
  output logic [47:0] read_data,
  output logic        bist_busy
);

  logic        bist_mode;
  logic        switching;
  logic        guard_after;
  logic        guard;
  logic        memory_enable;
  logic        bist_memory_enable;
  logic [47:0] memory_out;

  // Block access in the cycle that the select flips at its end and in the cycle after
  assign switching = (bist_select != bist_mode) && !guard_after;
  assign guard = switching || guard_after;
  assign bist_busy = bist_mode || guard_after;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_mode <= 1'b0;
      guard_after <= 1'b0;
    end else begin
      guard_after <= switching;
      if (switching) begin
        bist_mode <= !bist_mode;
      end
    end
  end

  assign memory_enable = !bist_mode && !guard && (write || read);
  assign bist_memory_enable = bist_mode && !guard && (bist_write || bist_read);

  RM_IHPSG13_1P_256x48_c2_bm_bist u_memory (
    .A_CLK       (clk),
    .A_MEN       (memory_enable),
    .A_WEN       (write),
    .A_REN       (read),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (memory_out),
    .A_BM        ({48{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_mode),
    .A_BIST_MEN  (bist_memory_enable),
    .A_BIST_WEN  (bist_write),
    .A_BIST_REN  (bist_read),
    .A_BIST_ADDR (bist_address),
    .A_BIST_DIN  (bist_write_data),
    .A_BIST_BM   ({48{1'b1}})
  );

  // Take the read data straight into flops, since the macro output arrives late
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= memory_out;
    end
  end

  // Flag any access requested in a guard cycle: an immediate assertion on the clock, which every
  // reader of the RTL takes, where a concurrent one with a disable clause is refused by some
  logic guard_violation;

  assign guard_violation = rst_n && guard && (write || read || bist_write || bist_read);

  always @(posedge clk) begin
    assert (!guard_violation);
  end

endmodule
