// Spine pipeline stage for one partition

module lsm_spine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic [11:0] bx,
  input  logic [8:0]  pre,
  input  logic [3:0]  freeze,
  input  logic [3:0]  stop,
  input  logic        rd_valid,
  input  logic [1:0]  rd_link,
  input  logic [1:0]  rd_type,
  input  logic [7:0]  rd_offset,
  input  logic        bist_en,
  input  logic [7:0]  bist_addr,
  input  logic        bist_bg,
  input  logic        bist_value,
  input  logic        bist_write,
  input  logic        bist_read,

  output logic        sp_rst_n,
  output logic [11:0] sp_bx,
  output logic [8:0]  sp_pre,
  output logic [3:0]  sp_freeze,
  output logic [3:0]  sp_stop,
  output logic        sp_rd_valid,
  output logic [1:0]  sp_rd_link,
  output logic [1:0]  sp_rd_type,
  output logic [7:0]  sp_rd_offset,
  output logic        sp_bist_en,
  output logic [7:0]  sp_bist_addr,
  output logic        sp_bist_bg,
  output logic        sp_bist_value,
  output logic        sp_bist_write,
  output logic        sp_bist_read,

  input  logic [47:0] sp_rd_data,
  input  logic        sp_rd_data_valid,
  input  logic [3:0]  sp_locked,
  input  logic [3:0]  sp_error,
  input  logic [3:0]  sp_filled,
  input  logic [7:0]  sp_state,
  input  logic [3:0]  sp_bist_fail,

  output logic [47:0] rd_data,
  output logic        rd_data_valid,
  output logic [3:0]  locked,
  output logic [3:0]  error,
  output logic [3:0]  filled,
  output logic [7:0]  state,
  output logic [3:0]  bist_fail
);

  logic reset_release;

  // Release the partition reset one edge after the top
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_release <= 1'b0;
    end else begin
      reset_release <= 1'b1;
    end
  end

  // Pass the top's reset straight through in scan test, because the release flop is itself on a
  // scan chain and would reset the partition on every shift
  assign sp_rst_n = test_mode ? rst_n : reset_release;

  // Register the buses down to the partition
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sp_bx <= 12'h000;
      sp_pre <= 9'h000;
      sp_freeze <= 4'h0;
      sp_stop <= 4'h0;
      sp_rd_valid <= 1'b0;
      sp_rd_link <= 2'd0;
      sp_rd_type <= 2'd0;
      sp_rd_offset <= 8'h00;
      sp_bist_en <= 1'b0;
      sp_bist_addr <= 8'h00;
      sp_bist_bg <= 1'b0;
      sp_bist_value <= 1'b0;
      sp_bist_write <= 1'b0;
      sp_bist_read <= 1'b0;
    end else begin
      sp_bx <= bx;
      sp_pre <= pre;
      sp_freeze <= freeze;
      sp_stop <= stop;
      sp_rd_valid <= rd_valid;
      sp_rd_link <= rd_link;
      sp_rd_type <= rd_type;
      sp_rd_offset <= rd_offset;
      sp_bist_en <= bist_en;
      sp_bist_addr <= bist_addr;
      sp_bist_bg <= bist_bg;
      sp_bist_value <= bist_value;
      sp_bist_write <= bist_write;
      sp_bist_read <= bist_read;
    end
  end

  // Register the buses up from the partition
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_data <= 48'h0;
      rd_data_valid <= 1'b0;
      locked <= 4'h0;
      error <= 4'h0;
      filled <= 4'h0;
      state <= 8'h00;
      bist_fail <= 4'h0;
    end else begin
      rd_data <= sp_rd_data;
      rd_data_valid <= sp_rd_data_valid;
      locked <= sp_locked;
      error <= sp_error;
      filled <= sp_filled;
      state <= sp_state;
      bist_fail <= sp_bist_fail;
    end
  end

endmodule
